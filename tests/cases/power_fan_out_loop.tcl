# The cell that drives the data pin of one scheduler register fed back from
# its own output, a combinational loop of one cell.
set register [[ord::get_db_block] findInst {u_sched.disable_write$_SDFF_PP0_}]
set net [[$register findITerm D] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
}
foreach iterm [$cell getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $net
    puts "Connected [[$iterm getMTerm] getName] of [$cell getName] to its output net [$net getName]"
    break
  }
}
