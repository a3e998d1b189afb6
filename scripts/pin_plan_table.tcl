# PIN PLAN TABLE
read_db $::env(VENC_ODB)
source [file join [file dirname [info script]] .. flow pin_plan.tcl]
set plan [pin_plan]
pin_plan_write $plan $::env(VENC_PIN_PLAN_OUT)
puts "Pin plan: [llength $plan] signal pins written to $::env(VENC_PIN_PLAN_OUT)"
