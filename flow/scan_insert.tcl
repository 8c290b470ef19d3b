# Scan flop insertion

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable from its pad
set pad_net [[$block findBTerm scan_en] getNet]
set scan_enable ""
foreach iterm [$pad_net getITerms] {
  set core_pin [[$iterm getInst] findITerm p2c]
  if {$core_pin ne "NULL"} {
    set scan_enable [$core_pin getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  utl::error FLW 921 "The scan_en pad drives no net."
}

# The stagger counter runs on the ungated test clock and picks the group
# that shifts, so it stays out of the chains.
set keep_pattern {u_test_ctrl\.stagger}

# Swap each flop for its scan twin under the same name. The scan data pin is
# left open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $keep_pattern $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster sg13g2_s$kind]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "Flop $name ([$master getName]) has no scan twin."
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

if {[llength $kept] != 2} {
  utl::error FLW 923 "Expected the two stagger flops outside the chains, found: $kept"
}
utl::report "Scan insertion: $swapped flops swapped, [llength $kept] kept: $kept"

# Functional clock gates are every integrated gate but the four group gates.
proc functional_gate {inst} {
  expr {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
    && ![regexp {u_test_ctrl\.g_group\\?\[\d+\\?\]\.u_gate} [$inst getName]]}
}

# Join the test enable of every functional gate to scan_en, so that its flops
# shift. The group gates keep their own, which the RTL ties low.
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![functional_gate $inst]} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  if {$test_pin eq "NULL"} {
    utl::error FLW 924 "Clock gate [$inst getName] has no test enable."
  }
  set net [$test_pin getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
    $test_pin disconnect
  }
  $test_pin connect $scan_enable
  incr gates
}

# remove ties left without loads
set ties 0
dict for {name net} $old_nets {
  if {$name eq [$scan_enable getName]} {
    continue
  }
  set others 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
      incr ties
    }
    odb::dbNet_destroy $net
  }
}

# Fail on any functional gate whose test enable is still tied or open.
set off_scan {}
foreach inst [$block getInsts] {
  if {[functional_gate $inst]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      lappend off_scan [$inst getName]
    }
  }
}
if {[llength $off_scan] > 0} {
  utl::error FLW 925 "[llength $off_scan] clock gates have a test enable off scan_en, such as [lindex $off_scan 0]."
}
utl::report "Scan insertion: $gates functional clock gates take scan_en, $ties ties removed"
