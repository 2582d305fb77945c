# L2 slice: frozen sources and flow settings

The L2 slice's RTL, its simulation models, its flow settings and the flow scripts of the baseline are frozen at
commit a31a0e8. The baseline on the three placement seeds (`make l2-base l2-base-seeds`) was started from these
files, and this record was committed before the tool's first run on the block. A later change to any of them is a
new version of the test block and needs a new baseline.

The slice clock was set to 1.9 ns from the first full-size placement, before the baseline started (the clocks
section of the L2 slice specification gives the cause). The flow's CTS step was changed once before the baseline's
CTS ran: an SRAM whose clock net reaches no register keeps its net through CTS, since the data arrays' inverted
clock otherwise left post_cts.tcl without a net to hang them on (`invalid command name "NULL"`). The full CPU core's
netlist and SRAM clocks are unchanged by it.

The hashes are the first 16 hex digits of each file's sha256 at that commit (`git show a31a0e8:FILE | sha256sum`).

| sha256 (first 16) | file |
|---|---|
| `774b6d2ecc8f624c` | `flow/common.mk` |
| `11a9a3465fb0164b` | `flow/flow.mk` |
| `06ef22303979ed97` | `flow/stamp.py` |
| `3c2d0f12f1002880` | `flow/l2/block.mk` |
| `7a070a0176647b40` | `flow/l2/config.mk` |
| `37357250e501f884` | `flow/l2/l2_slice.sdc` |
| `af97283dbd789a2b` | `flow/l2/scan.tcl` |
| `aa2cd070b1cc7dd0` | `flow/scripts/branch_sdc.tcl` |
| `5233a62b64750179` | `flow/scripts/dont_touch.tcl` |
| `e1b37a80309abb15` | `flow/scripts/final_corners.tcl` |
| `effbac2e56fb2dce` | `flow/scripts/liberty_testcell.py` |
| `88d611092f3d7e18` | `flow/scripts/orfs_env.mk` |
| `eafeaa90ded29c8c` | `flow/scripts/pdn.tcl` |
| `f343eeb6f0487317` | `flow/scripts/place_seed.tcl` |
| `205bd426269201ae` | `flow/scripts/place_srams.tcl` |
| `9712ec69fb031cc0` | `flow/scripts/post_cts.tcl` |
| `263f0e44d2321996` | `flow/scripts/post_pdn.tcl` |
| `c72eb0886717aad6` | `flow/scripts/pre_cts.tcl` |
| `4b0e2b88f4ad4766` | `flow/scripts/rename_flops.tcl` |
| `99c1591a481bf0cb` | `flow/scripts/scan_swap.tcl` |
| `18c197896c7632c9` | `flow/scripts/set_rc.tcl` |
| `c1c94cddb809f4bb` | `flow/scripts/stitch_stock.tcl` |
| `919a60b48b10ac84` | `rtl/l2/clock_inverter.sv` |
| `e499285180971c1a` | `rtl/l2/l2_fill_buffer.sv` |
| `aa315e00c37fba3f` | `rtl/l2/l2_lookup.sv` |
| `45858c1b000ed4f8` | `rtl/l2/l2_memory_port.sv` |
| `f8e5d6d7826d0bff` | `rtl/l2/l2_mshr.sv` |
| `24a51955e93d07d3` | `rtl/l2/l2_pkg.sv` |
| `d16058d60d9afc3e` | `rtl/l2/l2_slice.sv` |
| `0340072781b46b8f` | `rtl/l2/l2_spare.sv` |
| `17d2df53797c387b` | `rtl/l2/l2_write_buffer.sv` |
| `83a64644f6b212dd` | `rtl/cpu/clock_gate.sv` |
| `eacb35f7b8b5504b` | `rtl/cpu/clock_mux.sv` |
| `e02f8b228903a6eb` | `rtl/cpu/reset_sync.sv` |
| `5b3ccac5f51302d6` | `rtl/models/fakeram7_256x32.v` |
| `e9312a3344d1e5be` | `rtl/models/fakeram7_64x21.v` |

## Second version: flop names

The flow's flop names were changed for the L2 slice after the runs above, and before any tool run on the new
version. Synthesis now names a flop of a vector register `age_q[0]_reg` instead of `age_q_reg[0]`
(`FLOP_NAMES = bit_reg` in `flow/l2/config.mk`), because signoff's rtl check pairs a register with the RTL's by
name only when `_reg` ends the name, and on the first baseline its matching by behaviour failed (`runs/l2.md`).
The dont-touch pattern of the spare register follows the new names. The logic is unchanged: the L2 synthesis with
the new names renamed the same 3,848 flops, swapped the same 3,842 to scan flops and kept the same 4 dont-touch
spares. On a committed-seed placement with the new names, the stock stitcher built its 8 chains (longest 483) and
the tool's stitch gave 3,842 flops on 8 chains of at most 481, 1 lockup latch and 14 left off, as on the first
version; neither was routed. The CPU core and the mini block keep their names, since their netlist drops are restitched from chains
that name the flops the old way.

This is a new version of the test block, so its baseline is run again. The figures of `runs/l2.md` come from the
first version. The changed files, with the other hashes of the table above unchanged:

| sha256 (first 16) | file |
|---|---|
| `a52d6e4162175147` | `flow/l2/config.mk` |
| `feb67c5b62127272` | `flow/scripts/rename_flops.tcl` |
