# The scan input of one flop halfway down the sorted names is left open,
# which breaks the chain that holds it.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set name [lindex [lsort $names] [expr {[llength $names] / 2}]]
set pin [[$block findInst $name] findITerm SI]
puts "Opening SI of $name (net [[$pin getNet] getName])"
$pin disconnect
