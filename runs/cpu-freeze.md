# CPU core: frozen sources and flow settings

The CPU core's RTL, its simulation models, its flow settings and the flow scripts of the baseline are frozen at
commit e83828a. The first full-size and reduced runs of both branches used exactly these files (their contents
were hashed while the runs went on and match the commit). A later change to any of them is a new version of the
test block and needs a new baseline. The record was written after the tool's first runs had started, not before.

The hashes are the first 16 hex digits of each file's sha256 at that commit (`git show e83828a:FILE | sha256sum`).

| sha256 (first 16) | file |
|---|---|
| `774b6d2ecc8f624c` | `flow/common.mk` |
| `0377b905b204dccc` | `flow/cpu/config.mk` |
| `b88e46f2295dc491` | `flow/cpu/cpu_core.sdc` |
| `34b3bb6cd564e3ee` | `flow/cpu/scan.tcl` |
| `d0e3040647691dd4` | `flow/flow.mk` |
| `aa2cd070b1cc7dd0` | `flow/scripts/branch_sdc.tcl` |
| `5233a62b64750179` | `flow/scripts/dont_touch.tcl` |
| `e1b37a80309abb15` | `flow/scripts/final_corners.tcl` |
| `effbac2e56fb2dce` | `flow/scripts/liberty_testcell.py` |
| `88d611092f3d7e18` | `flow/scripts/orfs_env.mk` |
| `eafeaa90ded29c8c` | `flow/scripts/pdn.tcl` |
| `205bd426269201ae` | `flow/scripts/place_srams.tcl` |
| `9712ec69fb031cc0` | `flow/scripts/post_cts.tcl` |
| `263f0e44d2321996` | `flow/scripts/post_pdn.tcl` |
| `63366cf21aa553d7` | `flow/scripts/pre_cts.tcl` |
| `4b0e2b88f4ad4766` | `flow/scripts/rename_flops.tcl` |
| `99c1591a481bf0cb` | `flow/scripts/scan_swap.tcl` |
| `18c197896c7632c9` | `flow/scripts/set_rc.tcl` |
| `c1c94cddb809f4bb` | `flow/scripts/stitch_stock.tcl` |
| `06ef22303979ed97` | `flow/stamp.py` |
| `1eea77ecaaa2e80c` | `rtl/cpu/async_fifo.sv` |
| `83a64644f6b212dd` | `rtl/cpu/clock_gate.sv` |
| `eacb35f7b8b5504b` | `rtl/cpu/clock_mux.sv` |
| `d20675c79965d178` | `rtl/cpu/cpu_alu.sv` |
| `e36675b91568b6aa` | `rtl/cpu/cpu_biu.sv` |
| `ecb3ffe81af37cc1` | `rtl/cpu/cpu_core.sv` |
| `55154a173f60e3a1` | `rtl/cpu/cpu_dcache.sv` |
| `ecf5fc9e7b26a392` | `rtl/cpu/cpu_decode.sv` |
| `bd8f604b9eab3c10` | `rtl/cpu/cpu_fetch.sv` |
| `7a3e56d4d133c2e9` | `rtl/cpu/cpu_icache.sv` |
| `13f8bab9f423a556` | `rtl/cpu/cpu_lru.sv` |
| `1518217634d5e891` | `rtl/cpu/cpu_muldiv.sv` |
| `32328196e8e4426f` | `rtl/cpu/cpu_pkg.sv` |
| `9a1175a5393aad7b` | `rtl/cpu/cpu_regfile.sv` |
| `8b605f9c346cd901` | `rtl/cpu/cpu_spare.sv` |
| `e02f8b228903a6eb` | `rtl/cpu/reset_sync.sv` |
| `851682527181ef1d` | `rtl/cpu/sync2.sv` |
| `5b3ccac5f51302d6` | `rtl/models/fakeram7_256x32.v` |
| `e9312a3344d1e5be` | `rtl/models/fakeram7_64x21.v` |
