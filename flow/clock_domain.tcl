# Clock root and edge of a clock pin, through buffers, inverters and gates

proc ::clock_domain {iterm} {
  set edge rise
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] $edge"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_*lgcp_*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName] $edge"
    }
  }
  return "unknown $edge"
}
