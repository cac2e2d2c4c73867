# trials for the layout scripts: an edit tried on the design and taken back with its wiring and parasitics, by the
# layout tool's own trial commands; flow/register_lead.tcl uses them to judge each candidate on the estimate
proc layout_trial_open {} {
  begin_trial
}

proc layout_trial_undo {} {
  end_trial -undo
}
