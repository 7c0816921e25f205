# ----------------------------------------------------------------------------
# synth_canonical.tcl    Hierarchy fixes after the front end
# ----------------------------------------------------------------------------

# The front end names each module after its instance, so synchronizer
# modules are found by pattern. Kept apart, their stages stay recognisable
# when the scan flip-flops are swapped in.
setattr -mod -set keep_hierarchy 1 *sync*

# A black-boxed partition comes with its default parameters written on every
# instance, which the netlist reader refuses. The top overrides none of them.
if {[info exists ::env(RFI_PARTITION)]} {
  setparam -unset WINDOW_LENGTH -unset MEDIAN -unset COPIES t:$::env(RFI_PARTITION)
}
