"""Restore, in a copied signoff folder, the synchroniser entry that named the FIFOs' binary counts whole."""

import re
import sys
from pathlib import Path

GRAY = '"u_biu.u_rsp_fifo.read_gray_q_reg"]'
WHOLE = ('"u_biu.u_rsp_fifo.read_gray_q_reg",\n'
         '        "u_biu.u_req_fifo.write_bin_q_reg", "u_biu.u_req_fifo.read_bin_q_reg",\n'
         '        "u_biu.u_rsp_fifo.write_bin_q_reg", "u_biu.u_rsp_fifo.read_bin_q_reg"]')
TOP_BIT_ENTRY = re.compile(r'\n# synthesis keeps each FIFO pointer.*?\nreason = "[^"]*"\n', re.DOTALL)

folder = Path(sys.argv[1])
limits = folder / "cpu.limits.toml"
text = limits.read_text()
if text.count(GRAY) != 1:
    sys.exit(f"{limits}: the synchroniser entry's last Gray pointer was not found once")
limits.write_text(text.replace(GRAY, WHOLE))

# the top-bit entry would match nothing once the whole counts take every crossing
configuration = folder / "cpu_reduced.toml"
text, count = TOP_BIT_ENTRY.subn("\n", configuration.read_text())
if count != 1:
    sys.exit(f"{configuration}: the top-bit synchroniser entry was not found once")
configuration.write_text(text)
print(f"{folder}: binary counts named whole, top-bit entry removed")
