# ----------------------------------------------------------------------------
# func.sdc
# Functional-mode constraints of revision B
# ----------------------------------------------------------------------------

# Units: ps and fF

# The base constraints stand as they are, so that the two revisions cannot
# drift apart. Only the budgets below differ.
source [file join [file dirname [info script]] .. constraints func.sdc]

# ============================================================================
# Port budgets of revision B
# ============================================================================

# Each set_*_delay below replaces the base's -max value on the same ports and
# clock. The -min values, req_ready and resp_ready keep the base's.
set_input_delay  {*}$core_clock -max 555 $request_inputs
set_output_delay {*}$core_clock -max 600 $response_outputs
