# scan_out_buffer

Inputs for the tests of where the tool places the buffers it adds on scan ports, in
`tests/unit/test_scan_out_buffer*.py`. Both blocks are 200 um by 20 um, so that a chain's last flop can lie
more than 100 um from its scan-out port.

| file | contents |
|---|---|
| `sobufcase.py` | engine cases: scan views for the stitch (flops far from every scan port, flops at the core's right end) and a reorder case whose first chain changes its last flop while the second keeps it |
| `stitch.v` | `sobuf_stitch`, eight scan flops on two rows near the left edge; `scan_out[0]` is tied low and `scan_out[1]` has a buffer with a tied input |
| `reorder.v` | `sobuf_reorder`, two chains already stitched in a poor order, each ending at an `ndft_sobuf_<chain>` beside its last flop |
| `reorder.def` | the SCANDEF of `reorder.v` as stitched |
| `build.tcl` | places either block on fixed sites, reading `NDFT_SOBUF_TOP` and writing `NDFT_SOBUF_DB` |
| `constraints.tcl` | scan constraints of both blocks |

In `sobuf_stitch` the flops of each row abut, with a tie cell or buffer after the last one, so a buffer beside any
of them must be moved by legalization. In `sobuf_reorder` the cell `u_dout0` stands to the right of `a4`, the flop
that the reorder puts last on chain 0.
