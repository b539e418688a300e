# Outside clock placement

# Return the outside logic's latency at a corner as a fraction of its SS
# figure. The outside trees are built from the same cells as this block's
# and scale as they do: the partition's core_clk tree took 0.72 of its SS
# insertion at TT and 0.56 at FF in run chan-7. Sign-off reads one corner a
# session and names its role; the flow names its scenes after the corners.
proc outside_scale { scene } {
  if { [info exists ::SIGNOFF_ROLE] } {
    set corner $::SIGNOFF_ROLE
  } elseif { $scene in {ss tt ff} } {
    set corner $scene
  } elseif { [info exists ::corner] } {
    set corner $::corner
  } else {
    set corner ss
  }
  return [dict get {slow 1.0 ss 1.0 typical 0.72 tt 0.72 fast 0.56 ff 0.56} $corner]
}

# Return the outside clock's lead over the mean register arrival, in ps, for
# an outside register clocked at the given SS latency. Before the tree the
# planned mean stands in for the measured one. With several corners loaded,
# setup takes the largest lead (SS) and hold the smallest (FF). The SS lead
# at FF asked scan_out[3] for more hold delay than setup left, and repair
# gave up on it (run chan-10), while the FF lead leaves SS hold short, which
# the flow's ECO stage repairs at SS alone. A lead below zero is taken as
# zero, so that no budget shrinks.
proc outside_offset { clock outside planned side } {
  if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
    return [expr {max(0.0, $outside - $planned)}]
  }
  set leads {}
  foreach scene [sta::scenes] {
    lappend leads [expr {$outside * [outside_scale $scene] - [mean_clock_arrival $clock $scene]}]
  }
  set lead [expr {$side eq "setup" ? [tcl::mathfunc::max {*}$leads] : [tcl::mathfunc::min {*}$leads]}]
  return [expr {max(0.0, $lead)}]
}
