# CPU core after the netlist drop: a third data-cache way

The drop is the full CPU core with `CPU_THIRD_DC_WAY` defined (`DC_WAYS` = 3), synthesized and placed afresh by
the flow (`flow/cpu/drop.mk`, commits c5cac82 and a31a0e8). The bench passes its 7 runs on it
(`make tb-cpu-drop`). The define also selects the bench's and signoff's third way; without it the full core's
synthesized netlist is byte for byte that of the release 1.0 run (sha256 660fb810...).

| figure | release 1.0 core | drop |
|---|---:|---:|
| cells after synthesis | 41,313 | 43,572 |
| SRAMs | 12 | 14 |
| worst setup after placement, flow mode (ps) | -36.8 | -52.6 |

The two new arrays stand under the fourth instruction-cache way in the east half of the spine, since a third way
on the right is taller than the core.

## Restitch from the release 1.0 SCANDEF

The release 1.0 files were rebuilt in a clean clone of commit 0e3f76c, whose tool is that of the release run
(the commits after 6fdd7bc change records only): its synthesis, placement, stitch, CTS and reorder on the
committed seed, whose SCANDEF and STIL the drop's tool branch read (`CPU_DROP_PREVIOUS`). The restitch ran with
the tool of commit 2523b7b on the drop's committed seed:

    ndft: 4167 flops on 16 chains of at most 261, 3781 kept (100.0% on their old chain in order), 1 removed, 386 new, 0 moved, 0 runs split, 2 lockup latches, 48 left off

| figure | value |
|---|---:|
| flops in the release 1.0 SCANDEF | 3,782 |
| kept | 3,781 |
| kept on their old chain in their old relative order | 3,781 (100.0%) |
| removed (`u_dcache.op_way_q_reg`, now two bits) | 1 |
| new (the third way's valid, dirty and replacement state, wider way fields) | 386 |
| kept runs / runs split / runs moved whole | 17 / 0 / 0 |
| flops moved between chains | 0 |
| longest chain (L = 261) | 261 |
| lockup latches | 2 (as in release 1.0) |

Every chain keeps its scan-in and scan-out port and takes 24 or 25 new flops up to its quota. The cost is wire:
the drop was placed from scratch, so the kept order no longer follows the placement, and the reorder leaves every
segment that holds an ORDERED run as it is.

| figure | release 1.0 core, seed 1 | drop, seed 1 |
|---|---:|---:|
| scan wire estimate after the reorder (um) | 8,645 | 38,688 |
| delay cells from fix-hold after CTS | 179 | 522 |

The ORDERED runs keep 3,781 hops of the old order on a new placement, so the drop's scan wire is 4.5 times that
of the release 1.0 core, and fix-hold repairs three times as many scan inputs. Whether this costs functional
setup (each hop loads a functional output net) or area against the baseline is not known yet.

## Not finished

The drop's baseline (stock stitcher) and the tool's branch on the committed seed were running when this record was
written: the baseline in global routing, after 2 h 30 min of the flow's repair after CTS, which started at -125 ps
(`u_fetch.u_icache.g_way[3].u_data/ce_in`, beside the new arrays), and the tool's branch in detailed routing. Seeds 2
and 3 were placed but not started. No bar on the drop has a figure yet. The first attempt at the drop's placement
was lost to two makes placing the same variant at once, and was redone.
