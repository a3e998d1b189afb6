# SPEED GRADE 117.5 MHZ
# Each mode reads the grade's core period first, then the mode's constraints.
[[mode]]
name = "func"
sdc = ["constraints/venc_grade_117_5.sdc", "constraints/venc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/venc_grade_117_5.sdc", "constraints/venc_shift.sdc"]
