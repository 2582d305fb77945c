# Release 1.0 scan structures of the CPU core

`scan.def` and `scan.stil` are the chains of the tool's branch on the full-size CPU core at release 1.0, after the
post-CTS reorder, as pattern generation was set up on them. They are generated files, kept here because the
core's netlist drops are restitched from them (`CPU_DROP_PREVIOUS` in `flow/cpu/drop.mk`).

They were made in a clean checkout of commit 0e3f76c, whose tool is that of the release 1.0 run, by the stages of
`make cpu-ndft-run` up to the clock-tree pass (`make cpu-ndft-clocktree` with the same arguments), and copied from
`build/cpu/full/results/asap7/cpu_core/ndft/reorder/`.

| file | sha256 |
|---|---|
| scan.def | 37d55ae91bcacea7e639586484265a7baa9595583765906816b58915729bd92d |
| scan.stil | f122b22fc7a757b06b9b2f9f77108c5e2b9bff6979c2afc9c67e1862d084c16e |
