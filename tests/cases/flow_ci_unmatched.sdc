# ==============================================================================
# flow_ci_unmatched.sdc  Functional constraints with a name that matches nothing
# ==============================================================================

source constraints/bsu_func.sdc

# A port that the design does not have, which the check must reject.
set_false_path -to [get_ports pc_spare]
