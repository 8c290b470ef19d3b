# Chip abstract and supply netlist

read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]

# write the abstract with pad pins and obstructions
write_abstract_lef $::env(VIEW_LEF)
puts "views: abstract of [$block getName] in $::env(VIEW_LEF)"

# Leave out the cells that the flow's netlist leaves out (bond pads, corners,
# pad fillers, fill cells and antenna diodes), so that both netlists hold the
# same instances.
set netlist [open $::env(VIEW_NETLIST)]
set listed {}
foreach {line master} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\(} [read $netlist]] {
  dict set listed $master 1
}
close $netlist
set dropped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $listed $master]} {
    dict set dropped $master 1
  }
}

# write the netlist with supply pins
write_verilog -include_pwr_gnd -remove_cells [dict keys $dropped] $::env(VIEW_PG_NETLIST)
puts "views: supply netlist without [lsort [dict keys $dropped]]"
