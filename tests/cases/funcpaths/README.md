# funcpaths

These cases exercise `ndft func-paths`. The block fp_block in good.v holds one chain on clk: a falling-edge
SDFLx1 flop, a DLLx1 lockup latch, and three rising-edge SDFH flops in RVT, LVT and SLVT. Two HB1xp67 hold cells
named ndft_hold_1 and ndft_hold_2 lie between the latch and the next scan input, and ndft_hold_0 between two flops.
The scan-enable pins are driven from scan_en straight, through a BUFx2, and through two inverters in series. A
spare SDFH flop with its scan input tied low stands for a flop left off the chain. Every other netlist differs
from good.v in one place.

The constraints are scan.tcl, except where the table names wrong_scan_in.tcl, which declares D as the scan input
of the SDFH masters. The Liberty files needed are the SS corner's SEQ files of RVT, LVT and SLVT, its INVBUF files
of RVT and LVT, and its SIMPLE and AO files of RVT, all from the asap7 platform.

| netlist | constraints | change from good.v | status | not proved |
|---|---|---|---|---|
| good.v | scan.tcl | none | 0 | none (5 scan inputs, 1 latch input proved) |
| se_nand.v | scan.tcl | SE of r2 from a NAND2 of the inverted scan_en and the inverted test_mode | 1 | r2/SI, enable_logic |
| se_port.v | scan.tcl | SE of r1 from the test_mode port | 1 | r1/SI, enable_port |
| se_inverter.v | scan.tcl | SE of r2 through one inverter | 1 | r2/SI, enable_inverted |
| se_tie.v | scan.tcl | SE of spare on the TIELO net | 1 | spare/SI, enable_constant |
| latch_fanout.v | scan.tcl | the latch output also drives the NAND2 u_func0 | 1 | ndft_lockup_0_0/D, latch_fanout |
| good.v | wrong_scan_in.tcl | none | 1 | r0/D, r1/D, r2/D and spare/D, scan_in_live; ndft_lockup_0_0/D, latch_fanout |
| se_even.v | scan.tcl | SE of r1 through an inverter and an inverting delay cell | 0 | none |
| latch_buffers.v | scan.tcl | buffers and inverter pairs between the latch and the scan inputs it feeds | 0 | none |
| latch_series.v | scan.tcl | a second lockup latch behind the first | 0 | none |
| se_odd.v | scan.tcl | SE of r2 through three inverters | 1 | r2/SI, enable_inverted |
| se_undriven.v | scan.tcl | SE net of r2 without a driver | 1 | r2/SI, enable_driver |
| se_two_drivers.v | scan.tcl | SE net of r1 with two drivers | 1 | r1/SI, enable_driver |
| se_open.v | scan.tcl | SE pin of spare unconnected | 1 | spare/SI, enable_driver |
| latch_open.v | scan.tcl | latch output without a load | 1 | ndft_lockup_0_0/D, latch_fanout |
| latch_port.v | scan.tcl | latch output also on an output port | 1 | ndft_lockup_0_0/D, latch_fanout |
| latch_blocked.v | scan.tcl | SE of the flop behind the latch from a port | 1 | r0/SI, enable_port; ndft_lockup_0_0/D, latch_fanout |
| latch_nomodel.v | lockup_slvt.tcl, without the SLVT SEQ Liberty | lockup latch in SLVT | 1 | ndft_lockup_0_0/D, no_flop_model |
| sdc_name.v | scan.tcl | spare flops whose names hold braces or a backslash | 1 | spare{1}/SI and spare\2/SI, sdc_name; spare{3}/SI, enable_constant |
| no_scan.v | scan.tcl | no scan cell | 2 | NDFT-101 |
