# the tool's branch from placement seed 2
[[allow]]
what = "latch"
names = ["ndft_lockup_*"]
reason = "lockup latches between clock edges and clock groups on the scan chains; each feeds only a scan input"
