# 1.5 GHz grade

NAME := baroda_cei_1500
BUILD := build/grade_1500
DESIGN := designs/baroda_cei_1500.json
FUNC_SDC := constraints/func_1500.sdc
SHIFT_SDC := constraints/shift_1500.sdc
FLOW_GRADE := flow/grade_1500.tcl
CLK_PERIOD_PS := 666.667
