# L2 slice: signoff's mutants on the bench

signoff's function checks were run on both configurations (`signoff run signoff/l2.toml -D config=reduced --only
function` and `-D config=full --only design,bench,coverage,mutants`, two jobs), before and after the bench's
`replacement` run was added at commit 9f289be. The RTL is the same in both, so the same mutants were drawn.

Before it, the reduced configuration failed mutants at 25 of 30. Three of its survivors were age updates of a
single set that no run fills and touches in the order that shows the fault:

    survivor 17 (all): rtl/l2/l2_lookup.sv:482: bit 0 of a constant inverted in 'age_q[s][w] + 1'b1'
    survivor 19 (all): rtl/l2/l2_lookup.sv:482: 'age_q[s][w] < age_q[s][touch_way]' stuck at 1 as the condition ...
    survivor 23 (all): rtl/l2/l2_lookup.sv:480: 'touch_set == 6'(s)' stuck at 1 in 'touch && touch_set == 6'(s)'

They act on sets 32, 55 and 3 of the mutated netlist. The full configuration passed at 27 of 30 and 19 of 20,
with two survivors of the same kind in sets 59 and 31. The `replacement` run makes every way of every set the
most recent in one round and takes the misses only after every set has been touched, and it catches all five.
The survivors that remain are shown equivalent in the testbench document.

| check | reduced, before | reduced, after | full, before | full, after |
|---|---|---|---|---|
| bench | 7 runs pass | 8 runs pass | 7 runs pass | 8 runs pass |
| coverage, lines | 304 of 305 | 304 of 305 | 304 of 305 | 304 of 305 |
| coverage, branches | 182 of 184 | 182 of 184 | 182 of 184 | 182 of 184 |
| mutants, all | 25 of 30, fail | 28 of 30 | 27 of 30 | 28 of 30 |
| mutants, control | 19 of 20 | 19 of 20 | 19 of 20 | 20 of 20 |

The first run after the commit stopped the reduced mutants check with `Text file busy` when the tool started the
bench script it had just written, and a second run passed. gatesim fails on the reduced configuration because it
has no synthesized or final netlist, and it was not run on the full one.
