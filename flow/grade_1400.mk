# 1.4 GHz grade, the release

NAME := baroda_cei
BUILD := build
DESIGN := design.json
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_GRADE := flow/grade_1400.tcl
CLK_PERIOD_PS := 714.286
