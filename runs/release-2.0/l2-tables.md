# Bar tables of the L2 slice's release 2.0 run (clone of commit e45dcb7), written by `make l2-release-tables` (flow/scripts/bars.py, flow/scripts/stage_report.py)

## base against ndft

| figure | base | ndft |
|---|---|---|
| area (um2) | 3,922.8 | 3,755.2 |
| router | 0 | 0 |
| func SS setup (ps) | -28.8 | -5.6 |
| func SS setup_tns (ps) | -252.0 | -57.7 |
| func SS hold (ps) | 39.3 | 39.1 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 215.5 | 258.0 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 10.5 | 15.0 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 1119.6 | 1107.4 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 39.3 | 39.1 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1704.9 | 1815.2 |
| shift FF setup (ps) | 1441.8 | 1433.3 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 10.5 | 15.0 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1826.8 | 1890.7 |

## base-seed2 against ndft-seed2

| figure | base-seed2 | ndft-seed2 |
|---|---|---|
| area (um2) | 3,927.4 | 3,759.9 |
| router | 0 | 0 |
| func SS setup (ps) | 8.7 | -2.0 |
| func SS setup_tns (ps) | 0.0 | -2.0 |
| func SS hold (ps) | 41.1 | 40.8 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 227.1 | 263.5 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 5.5 | 15.6 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 1069.2 | 1062.3 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 41.1 | 40.8 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1715.7 | 1813.4 |
| shift FF setup (ps) | 1420.2 | 1414.5 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 5.5 | 15.6 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1833.3 | 1889.6 |

## base-seed3 against ndft-seed3

| figure | base-seed3 | ndft-seed3 |
|---|---|---|
| area (um2) | 3,937.7 | 3,770.9 |
| router | 0 | 0 |
| func SS setup (ps) | -13.7 | -2.3 |
| func SS setup_tns (ps) | -32.8 | -6.9 |
| func SS hold (ps) | 38.6 | 40.6 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 254.0 | 250.5 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 12.5 | 14.9 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 1225.6 | 1237.6 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 38.6 | 40.6 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1732.6 | 1810.3 |
| shift FF setup (ps) | 1495.8 | 1506.1 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 12.5 | 14.9 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1838.8 | 1888.0 |

## all branches, shift figures with the scan inputs

| figure | base | base-seed2 | base-seed3 | ndft | ndft-seed2 | ndft-seed3 | noise |
|---|---|---|---|---|---|---|---|
| area (um2) | 3,922.8 | 3,927.4 | 3,937.7 | 3,755.2 | 3,759.9 | 3,770.9 | 15.0 |
| router | 0 | 0 | 0 | 0 | 0 | 0 | 0.0 |
| func SS setup (ps) | -28.8 | 8.7 | -13.7 | -5.6 | -2.0 | -2.3 | 37.6 |
| func SS setup_tns (ps) | -252.0 | 0.0 | -32.8 | -57.7 | -2.0 | -6.9 | 252.0 |
| func SS hold (ps) | 33.1 | 35.6 | 35.5 | 15.9 | 20.3 | 27.9 | 2.5 |
| func SS hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 | 0 | 1 | 1 | 1 | 0.0 |
| func FF setup (ps) | 215.5 | 227.1 | 254.0 | 258.0 | 263.5 | 250.5 | 38.5 |
| func FF setup_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| func FF hold (ps) | 8.8 | 5.5 | 11.8 | 9.5 | 9.5 | 9.5 | 6.3 |
| func FF hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 | 0 | 1 | 1 | 1 | 0.0 |
| shift SS setup (ps) | 1119.6 | 1069.2 | 1225.6 | 1107.4 | 1062.3 | 1237.6 | 156.4 |
| shift SS setup_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift SS hold (ps) | 33.1 | 35.6 | 35.5 | 15.9 | 20.3 | 27.9 | 2.5 |
| shift SS hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 | 0 | 1 | 1 | 1 | 0.0 |
| shift SS chain_setup (ps) | 1704.9 | 1715.7 | 1732.6 | 1815.2 | 1813.4 | 1810.3 | 27.7 |
| shift FF setup (ps) | 1441.8 | 1420.2 | 1495.8 | 1433.3 | 1414.5 | 1506.1 | 75.6 |
| shift FF setup_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift FF hold (ps) | 8.8 | 5.5 | 11.8 | 9.5 | 9.5 | 9.5 | 6.3 |
| shift FF hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 | 0 | 1 | 1 | 1 | 0.0 |
| shift FF chain_setup (ps) | 1826.8 | 1833.3 | 1838.8 | 1890.7 | 1889.6 | 1888.0 | 11.9 |

## signoff verdicts

    base: SIGNOFF FAIL l2-full-base (not signed off): 19 passed; failed: slack, electrical; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    base-seed2: SIGNOFF PARTIAL l2-full-base-seed2 (not signed off): 21 passed; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    base-seed3: SIGNOFF FAIL l2-full-base-seed3 (not signed off): 20 passed; failed: slack; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    ndft: SIGNOFF FAIL l2-full-ndft (not signed off): 20 passed; failed: slack; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    ndft-seed2: SIGNOFF FAIL l2-full-ndft-seed2 (not signed off): 20 passed; failed: slack; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    ndft-seed3: SIGNOFF FAIL l2-full-ndft-seed3 (not signed off): 20 passed; failed: slack; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

## stages

| variant | stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---|---:|---:|---:|---:|---:|---:|---|
| place | synth | 1.9 | 0.72 | 28193 | 3330.9 |  |  |  |
| place | floorplan | 2.8 | 0.86 | 28198 | 3331.1 | 51.5 | 14.9 |  |
| place | place | 7.6 | 1.23 | 32204 | 3784.3 | -117.4 | 16.4 |  |
| base | stitch | 1.0 | 0.96 |  |  |  |  | 8 chains, 3842 flops, longest 483 |
| base | cts | 76.0 | 1.40 | 31171 | 3945.3 | -2.0 | 15.0 |  |
| base | grt | 78.1 | 1.84 | 31273 | 3954.9 | -25.6 | 15.0 |  |
| base | route | 78.0 | 9.68 |  |  |  |  | 0 DRC, 145639 um wire |
| base | final | 6.0 | 2.08 | 31273 | 3954.9 | -28.8 | 8.7 | setup slow -28.8, hold slow 33.1, setup fast 217.8, hold fast 8.8 |
| ndft | stitch | 0.8 | 0.78 |  |  |  |  | 8 chains, 3842 flops, longest 481 |
| ndft | func_paths | 0.1 | 0.19 |  |  |  |  |  |
| ndft | cts | 20.4 | 1.17 | 28884 | 3759.7 | -1.1 | 15.2 |  |
| ndft | reorder | 6.4 | 1.45 |  |  |  |  | scan wire estimate 6767 um |
| ndft | fixhold | 5.8 | 1.46 |  |  |  |  | 238 delay cells, 17.41 um2, 0 shift paths failing |
| ndft | grt | 53.5 | 1.49 | 29168 | 3783.3 | -8.8 | 15.1 |  |
| ndft | route | 109.8 | 9.50 |  |  |  |  | 0 DRC, 143658 um wire |
| ndft | eco | 77.4 | 10.05 |  |  |  |  | 57 delay cells, 4.04 um2, 0 shift paths failing |
| ndft | final | 7.0 | 1.76 | 29225 | 3787.3 | -5.6 | 14.4 | setup slow -5.6, hold slow 39.1, setup fast 258.3, hold fast 15.0 |
| variant | stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---|---:|---:|---:|---:|---:|---:|---|
| place-seed2 | place | 7.8 | 1.26 | 32280 | 3789.5 | -52.2 | 15.5 |  |
| base-seed2 | stitch | 0.9 | 0.96 |  |  |  |  | 8 chains, 3842 flops, longest 483 |
| base-seed2 | cts | 78.8 | 1.41 | 31224 | 3950.0 | 1.8 | 14.9 |  |
| base-seed2 | grt | 72.9 | 1.74 | 31319 | 3959.5 | 0.7 | 14.8 |  |
| base-seed2 | route | 83.8 | 9.73 |  |  |  |  | 0 DRC, 143445 um wire |
| base-seed2 | final | 7.9 | 2.10 | 31319 | 3959.5 | 8.7 | 4.4 | setup slow 8.7, hold slow 35.6, setup fast 225.6, hold fast 5.5 |
| ndft-seed2 | stitch | 0.8 | 0.78 |  |  |  |  | 8 chains, 3842 flops, longest 481 |
| ndft-seed2 | func_paths | 0.1 | 0.19 |  |  |  |  |  |
| ndft-seed2 | cts | 18.5 | 1.18 | 28969 | 3765.8 | 1.6 | 15.2 |  |
| ndft-seed2 | reorder | 6.9 | 1.44 |  |  |  |  | scan wire estimate 6806 um |
| ndft-seed2 | fixhold | 5.6 | 1.46 |  |  |  |  | 231 delay cells, 16.87 um2, 0 shift paths failing |
| ndft-seed2 | grt | 41.9 | 1.50 | 29235 | 3788.3 | 0.4 | 15.4 |  |
| ndft-seed2 | route | 116.0 | 9.36 |  |  |  |  | 0 DRC, 141653 um wire |
| ndft-seed2 | eco | 122.7 | 10.31 |  |  |  |  | 52 delay cells, 3.67 um2, 0 shift paths failing |
| ndft-seed2 | final | 6.8 | 1.76 | 29287 | 3792.0 | -2.0 | 12.9 | setup slow -2.0, hold slow 40.8, setup fast 265.4, hold fast 15.6 |
| variant | stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---|---:|---:|---:|---:|---:|---:|---|
| place-seed3 | place | 7.5 | 1.26 | 32306 | 3794.4 | -93.2 | 16.3 |  |
| base-seed3 | stitch | 1.0 | 0.96 |  |  |  |  | 8 chains, 3842 flops, longest 483 |
| base-seed3 | cts | 73.9 | 1.42 | 31291 | 3959.2 | -2.7 | 15.0 |  |
| base-seed3 | grt | 76.9 | 1.74 | 31390 | 3969.8 | -5.3 | 15.0 |  |
| base-seed3 | route | 78.8 | 9.74 |  |  |  |  | 0 DRC, 143653 um wire |
| base-seed3 | final | 6.8 | 2.11 | 31390 | 3969.8 | -13.7 | 9.7 | setup slow -13.7, hold slow 35.5, setup fast 260.8, hold fast 11.8 |
| ndft-seed3 | stitch | 0.8 | 0.78 |  |  |  |  | 8 chains, 3842 flops, longest 481 |
| ndft-seed3 | func_paths | 0.1 | 0.19 |  |  |  |  |  |
| ndft-seed3 | cts | 24.1 | 1.18 | 28983 | 3770.1 | -9.3 | 15.1 |  |
| ndft-seed3 | reorder | 5.3 | 1.45 |  |  |  |  | scan wire estimate 6786 um |
| ndft-seed3 | fixhold | 8.6 | 1.46 |  |  |  |  | 229 delay cells, 16.71 um2, 0 shift paths failing |
| ndft-seed3 | grt | 58.6 | 1.57 | 29289 | 3797.7 | -12.1 | 16.0 |  |
| ndft-seed3 | route | 107.7 | 9.41 |  |  |  |  | 0 DRC, 141595 um wire |
| ndft-seed3 | eco | 197.1 | 10.13 |  |  |  |  | 74 delay cells, 5.32 um2, 0 shift paths failing |
| ndft-seed3 | final | 8.5 | 1.76 | 29363 | 3803.0 | -2.3 | 11.8 | setup slow -2.3, hold slow 40.6, setup fast 251.7, hold fast 14.9 |
