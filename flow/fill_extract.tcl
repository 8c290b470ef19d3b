# Extraction with the metal fill

read_db $::env(FILL_DATABASE)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# take the kit's via resistances, which the database does not keep
foreach {layer ohms} $::env(FILL_CUT_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}

# Add the fill as special wires of one grounded net, so that the extractor
# counts each wire's capacitance to it as capacitance to ground. Floating fill
# couples less, so this is the worst case for the total load of a net.
if {$::env(FILL_SHAPES) ne ""} {
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set layers {}
  set count 0
  set file [open $::env(FILL_SHAPES)]
  while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        puts "fill_extract: ERROR no layer $name"
        exit 1
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $file
  puts "fill_extract: $count fill rectangles added on [dict size $layers] layers"
}

# extract at the nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
puts "fill_extract: wrote $::env(FILL_SPEF)"
