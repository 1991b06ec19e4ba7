# the first gate of tap 3's choice reads tap 4's copy
set from [$block findInst {u_inv.source_s0\[0\]\[3\]$_DFF_P_}]
set to [$block findInst {u_inv.source_s0\[0\]\[4\]$_DFF_P_}]
foreach iterm [$from getITerms] {
  if {[$iterm isOutputSignal]} {
    set from_net [$iterm getNet]
  }
}
foreach iterm [$to getITerms] {
  if {[$iterm isOutputSignal]} {
    set to_net [$iterm getNet]
  }
}
foreach iterm [$from_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $to_net
    break
  }
}
