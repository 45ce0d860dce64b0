# ==========================================================================
# views.tcl   Router hook before the timing model is written
# ==========================================================================

# The model writer times the inputs of a gate that carry one signal as
# switching together, and path timing, which the flat timing of the row
# reads, times them one by one. Behind the bus slave's reconvergent state
# decode that put the early arc of ahb_hreadyout 0.31 ns under flat routed
# timing at slow, so the model times them one by one too.
set_joint_inputs 0
