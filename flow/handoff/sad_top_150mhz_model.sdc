# 150 MHZ GRADE
set core_period 6.666
source flow/handoff/sad_top_model.sdc
