# read with the ORFS Makefile: prints the environment that the flow's steps see, for flow/stamp.py
.PHONY: flow-env
flow-env:
	@env -0
