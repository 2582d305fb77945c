# Bar tables of the drop's release 2.0 run (clone of commit 49bfba8), written by `make cpu-drop-release-tables` (flow/scripts/bars.py, flow/scripts/restitch_table.py, flow/scripts/stage_report.py)

## base against ndft

| figure | base | ndft |
|---|---|---|
| area (um2) | 5,678.0 | 5,588.2 |
| router | 0 | 0 |
| func SS setup (ps) | -5.4 | -8.4 |
| func SS setup_tns (ps) | -20.7 | -111.1 |
| func SS hold (ps) | 39.7 | 40.2 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 272.5 | 271.0 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 5.4 | 15.0 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 110.9 | 121.2 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 39.7 | 40.2 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1684.2 | 1608.6 |
| shift FF setup (ps) | 590.2 | 579.2 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 5.4 | 15.0 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1787.0 | 1736.7 |

## base-seed2 against ndft-seed2

| figure | base-seed2 | ndft-seed2 |
|---|---|---|
| area (um2) | 5,565.8 | 5,474.9 |
| router | 0 | 0 |
| func SS setup (ps) | 1.2 | -27.5 |
| func SS setup_tns (ps) | 0.0 | -548.0 |
| func SS hold (ps) | 39.1 | 39.0 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 263.7 | 259.4 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 9.3 | 14.6 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 204.8 | 189.2 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 39.1 | 39.0 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1748.3 | 1734.6 |
| shift FF setup (ps) | 648.5 | 647.2 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 9.3 | 14.6 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1844.1 | 1835.1 |

## base-seed3 against ndft-seed3

| figure | base-seed3 | ndft-seed3 |
|---|---|---|
| area (um2) | 5,589.7 | 5,496.6 |
| router | 0 | 0 |
| func SS setup (ps) | 5.7 | -0.4 |
| func SS setup_tns (ps) | 0.0 | -0.4 |
| func SS hold (ps) | 39.6 | 39.0 |
| func SS hold_tns (ps) | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 |
| func FF setup (ps) | 265.5 | 263.1 |
| func FF setup_tns (ps) | 0.0 | 0.0 |
| func FF hold (ps) | 8.5 | 14.2 |
| func FF hold_tns (ps) | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 |
| shift SS setup (ps) | 195.2 | 180.6 |
| shift SS setup_tns (ps) | 0.0 | 0.0 |
| shift SS hold (ps) | 39.6 | 39.0 |
| shift SS hold_tns (ps) | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 |
| shift SS chain_setup (ps) | 1745.1 | 1713.3 |
| shift FF setup (ps) | 644.1 | 643.7 |
| shift FF setup_tns (ps) | 0.0 | 0.0 |
| shift FF hold (ps) | 8.5 | 14.2 |
| shift FF hold_tns (ps) | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 |
| shift FF chain_setup (ps) | 1839.5 | 1821.6 |

## all branches, shift figures with the scan inputs

| figure | base | base-seed2 | base-seed3 | ndft | ndft-seed2 | ndft-seed3 | noise |
|---|---|---|---|---|---|---|---|
| area (um2) | 5,678.0 | 5,565.8 | 5,589.7 | 5,588.2 | 5,474.9 | 5,496.6 | 112.2 |
| router | 0 | 0 | 0 | 0 | 0 | 0 | 0.0 |
| func SS setup (ps) | -5.4 | 1.2 | 5.7 | -8.4 | -27.5 | -0.4 | 11.1 |
| func SS setup_tns (ps) | -20.7 | 0.0 | 0.0 | -111.1 | -548.0 | -0.4 | 20.7 |
| func SS hold (ps) | 33.5 | 36.9 | 30.6 | 25.3 | 22.2 | 30.5 | 6.3 |
| func SS hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| func SS latch_setup | 0 | 0 | 0 | 2 | 2 | 2 | 0.0 |
| func FF setup (ps) | 272.5 | 263.7 | 265.5 | 271.0 | 259.4 | 263.1 | 8.8 |
| func FF setup_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| func FF hold (ps) | 5.4 | 8.0 | 8.5 | 9.5 | 9.6 | 9.5 | 3.1 |
| func FF hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| func FF latch_setup | 0 | 0 | 0 | 2 | 2 | 2 | 0.0 |
| shift SS setup (ps) | 110.9 | 204.8 | 195.2 | 121.2 | 189.2 | 180.6 | 93.9 |
| shift SS setup_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift SS hold (ps) | 33.4 | 23.6 | 26.4 | 25.3 | 22.2 | 30.5 | 9.8 |
| shift SS hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift SS latch_setup | 0 | 0 | 0 | 2 | 2 | 2 | 0.0 |
| shift SS chain_setup (ps) | 1684.2 | 1748.3 | 1745.1 | 1608.6 | 1734.6 | 1713.3 | 64.1 |
| shift FF setup (ps) | 590.2 | 648.5 | 644.1 | 579.2 | 647.2 | 643.7 | 58.3 |
| shift FF setup_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift FF hold (ps) | 5.4 | 8.0 | 8.5 | 9.5 | 9.6 | 9.5 | 3.1 |
| shift FF hold_tns (ps) | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 | 0.0 |
| shift FF latch_setup | 0 | 0 | 0 | 2 | 2 | 2 | 0.0 |
| shift FF chain_setup (ps) | 1787.0 | 1844.1 | 1839.5 | 1736.7 | 1835.1 | 1821.6 | 57.2 |

## restitch of each tool branch

| figure | ndft | ndft-seed2 | ndft-seed3 |
|---|---:|---:|---:|
| flops kept | 3,781 | 3,781 | 3,781 |
| kept flops on their old chain in order | 3,781 | 3,781 | 3,781 |
| share in order (%) | 100.00 | 100.00 | 100.00 |
| kept runs | 17 | 17 | 17 |
| runs split | 0 | 0 | 0 |
| flops moved between chains | 0 | 0 | 0 |
| new flops | 386 | 386 | 386 |
| regrouped flops | 0 | 0 | 0 |
| removed flops | 1 | 1 | 1 |

Every branch was restitched from `flow/cpu/release-1.0`.

## signoff verdicts

    base: SIGNOFF FAIL cpu-drop-base (not signed off): 20 passed; failed: slack; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    base-seed2: SIGNOFF FAIL cpu-drop-base-seed2 (not signed off): 20 passed; failed: electrical; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    base-seed3: SIGNOFF FAIL cpu-drop-base-seed3 (not signed off): 20 passed; failed: electrical; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    ndft: SIGNOFF FAIL cpu-drop-ndft (not signed off): 19 passed; failed: slack, electrical; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    ndft-seed2: SIGNOFF FAIL cpu-drop-ndft-seed2 (not signed off): 19 passed; failed: slack, electrical; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
    ndft-seed3: SIGNOFF FAIL cpu-drop-ndft-seed3 (not signed off): 20 passed; failed: slack; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

## stages

| variant | stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---|---:|---:|---:|---:|---:|---:|---|
| place | synth | 1.4 | 0.76 | 43558 | 4979.2 |  |  |  |
| place | floorplan | 1.8 | 0.95 | 43583 | 4982.4 | 149.5 | -2.2 |  |
| place | place | 10.0 | 1.44 | 50198 | 5605.5 | -52.6 | -15.3 |  |
| base | stitch | 0.9 | 1.19 |  |  |  |  | 16 chains, 4167 flops, longest 271 |
| base | cts | 99.2 | 2.46 | 48195 | 5724.8 | -2.3 | 14.9 |  |
| base | grt | 50.4 | 2.96 | 48367 | 5741.4 | -5.7 | 15.0 |  |
| base | route | 40.7 | 13.52 |  |  |  |  | 0 DRC, 237881 um wire |
| base | final | 7.8 | 3.40 | 48367 | 5741.4 | -5.4 | 2.4 | setup slow -5.4, hold slow 33.5, setup fast 273.5, hold fast 5.4 |
| ndft | stitch | 0.6 | 0.86 |  |  |  |  | 16 chains, 4167 flops, longest 261 |
| ndft | func_paths | 0.1 | 0.29 |  |  |  |  |  |
| ndft | cts | 40.3 | 1.78 | 46687 | 5591.9 | -2.1 | 15.0 |  |
| ndft | reorder | 6.2 | 2.01 |  |  |  |  | scan wire estimate 38688 um |
| ndft | fixhold | 9.3 | 2.15 |  |  |  |  | 522 delay cells, 38.27 um2, 0 shift paths failing |
| ndft | grt | 36.5 | 2.35 | 47320 | 5643.9 | -8.2 | 14.5 |  |
| ndft | route | 65.2 | 13.37 |  |  |  |  | 0 DRC, 263522 um wire |
| ndft | eco | 73.5 | 14.32 |  |  |  |  | 109 delay cells, 7.73 um2, 0 shift paths failing |
| ndft | final | 3.8 | 2.61 | 47429 | 5651.6 | -8.4 | 12.9 | setup slow -8.4, hold slow 40.2, setup fast 271.8, hold fast 15.0 |
| variant | stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---|---:|---:|---:|---:|---:|---:|---|
| place-seed2 | place | 9.1 | 1.50 | 48939 | 5493.1 | -39.7 | -5.4 |  |
| base-seed2 | stitch | 0.9 | 1.18 |  |  |  |  | 16 chains, 4167 flops, longest 271 |
| base-seed2 | cts | 74.4 | 2.51 | 46894 | 5607.4 | -1.8 | 15.0 |  |
| base-seed2 | grt | 63.5 | 2.92 | 47111 | 5629.2 | -2.9 | 15.0 |  |
| base-seed2 | route | 30.7 | 13.21 |  |  |  |  | 0 DRC, 226134 um wire |
| base-seed2 | final | 4.6 | 3.37 | 47111 | 5629.2 | 1.2 | 7.8 | setup slow 1.2, hold slow 18.6, setup fast 264.4, hold fast 8.0 |
| ndft-seed2 | stitch | 0.6 | 0.86 |  |  |  |  | 16 chains, 4167 flops, longest 261 |
| ndft-seed2 | func_paths | 0.1 | 0.28 |  |  |  |  |  |
| ndft-seed2 | cts | 16.4 | 1.76 | 45409 | 5475.0 | -1.5 | 15.9 |  |
| ndft-seed2 | reorder | 6.2 | 2.06 |  |  |  |  | scan wire estimate 39725 um |
| ndft-seed2 | fixhold | 6.7 | 2.13 |  |  |  |  | 470 delay cells, 34.29 um2, 0 shift paths failing |
| ndft-seed2 | grt | 48.0 | 2.22 | 46010 | 5527.8 | -23.8 | 15.2 |  |
| ndft-seed2 | route | 71.9 | 13.20 |  |  |  |  | 0 DRC, 250246 um wire |
| ndft-seed2 | eco | 113.3 | 14.95 |  |  |  |  | 145 delay cells, 10.48 um2, 0 shift paths failing |
| ndft-seed2 | final | 5.8 | 2.55 | 46155 | 5538.3 | -27.5 | 12.7 | setup slow -27.5, hold slow 39.0, setup fast 257.1, hold fast 14.6 |
| variant | stage | wall (min) | peak (GB) | cells | area (um2) | setup (ps) | hold (ps) | other |
|---|---|---:|---:|---:|---:|---:|---:|---|
| place-seed3 | place | 9.7 | 1.49 | 49081 | 5505.2 | -100.2 | 5.4 |  |
| base-seed3 | stitch | 0.7 | 1.10 |  |  |  |  | 16 chains, 4167 flops, longest 271 |
| base-seed3 | cts | 48.5 | 2.53 | 47029 | 5622.6 | 0.1 | 15.0 |  |
| base-seed3 | grt | 42.2 | 3.02 | 47315 | 5653.1 | -7.0 | 15.0 |  |
| base-seed3 | route | 37.2 | 13.05 |  |  |  |  | 0 DRC, 228365 um wire |
| base-seed3 | final | 6.0 | 3.33 | 47315 | 5653.1 | 5.7 | 7.1 | setup slow 5.7, hold slow 28.0, setup fast 259.6, hold fast 8.5 |
| ndft-seed3 | stitch | 0.7 | 0.86 |  |  |  |  | 16 chains, 4167 flops, longest 261 |
| ndft-seed3 | func_paths | 0.1 | 0.28 |  |  |  |  |  |
| ndft-seed3 | cts | 32.6 | 1.74 | 45584 | 5498.0 | -1.1 | 15.1 |  |
| ndft-seed3 | reorder | 5.6 | 2.05 |  |  |  |  | scan wire estimate 39786 um |
| ndft-seed3 | fixhold | 7.7 | 2.18 |  |  |  |  | 492 delay cells, 35.87 um2, 0 shift paths failing |
| ndft-seed3 | grt | 34.3 | 2.16 | 46222 | 5552.7 | -8.8 | 15.1 |  |
| ndft-seed3 | route | 44.1 | 13.10 |  |  |  |  | 0 DRC, 254192 um wire |
| ndft-seed3 | eco | 55.5 | 14.18 |  |  |  |  | 102 delay cells, 7.33 um2, 0 shift paths failing |
| ndft-seed3 | final | 3.3 | 2.55 | 46324 | 5560.0 | -0.4 | 9.5 | setup slow -0.4, hold slow 39.0, setup fast 255.4, hold fast 14.3 |
