# CI rehearsal

`bash .ci/run` in a fresh clone of commit 6b3d2a7 (`/tmp/ci-rehearsal`), with an empty HOME, `CI=true` and a
clean environment, on the development machine while two full-size detailed routes were running beside it. It
passed. It started at 18:11 and ended at 18:43 (32 minutes), against an aim of twenty.

| step | time |
|---|---:|
| pip install pytest | under 0.5 min |
| unit tests: 972 passed, 1 expected failure | 4.0 min |
| CPU testbench, 7 runs on each configuration, all pass (build included) | about 3 min |
| reduced core: synth | 0.8 min |
| floorplan | 1.2 min |
| place | 3.2 min |
| ndft stitch | 0.3 min |
| cts | 1.5 min |
| grt | 2.5 min |
| route | 15.0 min |
| final | 1.2 min |
| checks: netlist, trace, shift simulation, replay, replay equals the run (5 passed) | about 1.5 min |

The reduced core's detailed routing is the largest step. Planted faults (`make faults`) are not part of this
run yet.
