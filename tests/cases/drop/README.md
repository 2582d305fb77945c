# drop

Netlist drops for the tests of `ndft restitch` in `tests/unit/test_restitch_impl_*.py`, and for a run of the
mini block's tool branch across a drop.

| file | contents |
|---|---|
| `dropblock.py` | engine cases: a block whose flops keep fixed positions by name, so that a case can remove, add and regroup flops between the stitch's scan view and the restitch's |
| `tiny_drop.v` | the tiny Tcl test block (`tests/cases/tcl/tiny.v`) after a drop: flop `r1` removed, flops `w0` to `w2` added on the core clock with an output port `wout` |
| `build_tiny_drop.tcl` | places a tiny netlist as `tests/cases/tcl/build_tiny.tcl` does, reading `NDFT_DROP_NETLIST` and writing `NDFT_DROP_DB` |
| `mini/mini.sv` | the mini block (`tests/cases/mini/mini.sv`) after a drop: the accumulator narrowed from 16 to 8 bits, the SRAM read register from 21 to 16 bits and the bus counter from 8 to 6 bits (15 flops gone), and an 8-bit history register on the core clock and 3 falling-edge error bits on the bus clock added (11 new flops) |
| `mini/config.mk` | the mini flow's settings with the drop's RTL |
| `mini/drop.mk` | the tool's branch on the mini block, then on the drop with a restitch from the first branch's reorder files, each followed by its checks; included by the Makefile |
| `mini/restitch_figures.py` | prints the restitch's figures after the drop's checks, and fails on a missing report or on no kept flop in order |

The mini run takes the two placements and two branches to the final stage and checks both. `make ci` runs it
as `make ci-restitch`, in `build/ci-restitch/`. By hand, in a folder of its own:

    make -j2 mini-drop FLOW_WORK_mini=$PWD/build/drop/mini
