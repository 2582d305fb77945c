# Scan-out buffer beside the chain's end, on the release 1.0 core

In the release 1.0 run, the tool's branch of placement seed 3 failed signoff's slew limit on its scan-out buffer
`ndft_sobuf_10` (0.431 ns against 0.32 ns), because the stitch placed the buffer beside its port at the die's
lower left corner, 122 um from the chain's last flop. From commit 2523b7b the stitch places the buffer beside the
chain's last element and the reorder moves it with that element. The tool branch of seed 3 was run again with
that tool (`make cpu-ndft-seed3-run`, flow of the release run, tool unchanged up to commit 65284eb) from its placed
database in the development build. Its first post-route ECO was killed by the kernel for memory after 92
minutes and was run again; the ECO then placed 41 delay cells in two routed rounds. The tool's checks passed,
12 of 12.

signoff (`signoff run signoff/cpu.toml -D config=full -D variant=ndft-seed3 --only timing,layout,logic,decks`)
ends

    SIGNOFF FAIL cpu-full-ndft-seed3 (not signed off): 19 passed; failed: slack, electrical

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_muldiv.acc_q_reg[30]/SI 0.3218 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.012019 ns (at least 0), u_fetch.pc_reg[4]/QN to d_instr_q_reg[16]/D;
            3 of 8038 endpoints miss, by 0.0172 ns in all

No scan-out buffer is over the slew limit. One scan input is, by 1.8 ps, on a scan net that the tool routes.
Functional setup at SS fell from +2.8 to -12.0 ps on a functional path. The change moves one buffer per chain,
but every later stage of the branch then places, repairs and routes differently, so this is a rerun of the
branch, not a comparison of one cell.

Figures from `flow/scripts/bars.py` (functional figures without the scan inputs and the latch input; shift hold
with them), beside the same seed in the release 1.0 run (`runs/release-1.0.md`):

| figure | base-seed3, release 1.0 | ndft-seed3, release 1.0 | ndft-seed3, scan-out buffer moved |
|---|---:|---:|---:|
| area (um2) | 5,279.1 | 5,180.0 | 5,177.6 |
| func setup SS, worst (total) (ps) | -0.0 (-0.0) | 2.8 (0.0) | -12.0 (-17.2) |
| func hold SS / FF (ps) | 37.0 / 7.4 | 40.1 / 14.7 | 40.0 / 14.5 |
| func setup FF (ps) | 273.4 | 270.2 | 270.4 |
| shift hold SS / FF, total negative (ps) | 35.5 / 7.4, 0 | 25.6 / 9.5, 0 | 22.4 / 9.6, 0 |
| shift setup SS, chains' own endpoints (ps) | 1,813.6 | 1,804.1 | 1,806.9 |
| pins over the slew limit | 7 | 4 (one scan-out buffer) | 1 (a scan input) |

Against the baseline of seed 3, functional setup is 12.0 ps worse, inside the 17.2 ps of rerun noise of the
release run's three baselines, so bar 3 is still met on this seed, with less room than before. Seeds 1 and 2
were not run again with this tool, and the baseline of seed 3 was not rerun beside it on this machine.
