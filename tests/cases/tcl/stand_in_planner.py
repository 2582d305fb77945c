import json
import os
import sys

# called as the engine would be: PYTHON -m ndft plan --view VIEW --out-dir DIR
arguments = sys.argv[1:]
view_path = arguments[arguments.index("--view") + 1]
out_dir = arguments[arguments.index("--out-dir") + 1]

error = os.environ.get("NDFT_STAND_IN_ERROR")
if error:
    print(f"ndft: error {error}", file=sys.stderr)
    sys.exit(2)

with open(view_path) as stream:
    view = json.load(stream)
with open(os.environ["NDFT_STAND_IN_EDITS"]) as stream:
    edits = stream.read()

temporary = os.path.join(out_dir, "edits.tcl.partial")
with open(temporary, "w") as stream:
    stream.write(f"# ndft stand-in\n# command stitch\n# input {view['input']}\n{edits}")
os.replace(temporary, os.path.join(out_dir, "edits.tcl"))
print("stand-in planner: edits written")
