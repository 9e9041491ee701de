# Constraints of one mode and corner, written out so that they stand alone
source flow/handoff/views.tcl
set mode $::env(MODE)

# The port budgets count from the registers' mean clock arrival on this layout and
# corner, which the committed constraints find with a helper of the sign-off command.
# Written out, each budget names its reference register and needs no helper.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(OUT_DIR)/${level}_${mode}_$corner.sdc
