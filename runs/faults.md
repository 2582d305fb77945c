# Planted faults

`make faults FAULTS_JOBS=2` at commit 39fd0a7 plants each drawn row of `tests/faults/faults.csv` in its own copy
of the project under `build/faults` and runs the check that must catch it. It ran outside CI, beside the
full-size flows.

    F001 caught [pytest tests/unit] ndft/holdfix.py:483 drop_statement:
         tests/unit/test_holdfix_choose.py::test_at_most_three_cells_in_front_of_one_scan_input fails
    F002 caught [pytest tests/unit] ndft/view.py:221 drop_statement:
         tests/unit/test_plan_balance.py::test_4483_flops_on_16_chains fails
    F003 equivalent not run: ORFS defaults DESIGN_NICKNAME to DESIGN_NAME, which is mini as well
    F004 caught [tb/cpu bench] rtl/cpu/cpu_dcache.sv:287 invert_bit: full:test=bus_reset+seed=4 and 13 more fail
    F005 caught [cpu-reduced flow to stitch] flow/cpu/cpu_core.sdc:70 drop_command: signoff sdc/output_delay/func fails
    4 passed, 0 failed

The previous run missed F001, because fix-hold's choice had no unit test then, and could not run F005, whose check
named a signoff configuration that did not exist. Both are caught now.
