# Antenna diodes beside the inputs of top-metal and memory nets
#
# The router's antenna check, like the kit's antenna deck, counts a driver
# that only a higher metal joins. A gate at the end of a TopMetal1 run that
# joins its driver only through TopMetal2 then passes it, though the charge
# that the run collects reaches the gate before TopMetal2 is made: with a
# TopMetal1 wire 1.64 um wide, 22 um of it on a sg13g2_buf_1 input reach the
# ratio of 200. A memory's own wire takes up to 41% of the ratio behind its
# input, and the driver of its output sits behind its abstract, where the
# router sees neither.
#
# So each input on a net that reaches TopMetal1 or TopMetal2 (by its wire, or
# by its global-route guides before detailed routing) gets a diode cell on its
# net beside it, and so does each memory input, and each input that a memory
# output drives, on a net whose pins span more than 50 um (half the perimeter
# of their box). A shorter net adds little wire to what the memory's own wire
# takes: the layout of release 1.4 had 2,084 such inputs without a diode of
# their own nearby, and the kit's antenna deck, made stricter, found no marker
# on that layout.
#
# An input is served by a diode of its net within 10 um (30 um of a memory
# pin, whose diode stands in front of the memory's 10 um halo), or by the
# diode made for it (property top_diode_for, which sram_diodes.tcl sets too)
# within 30 um (45 um of a memory pin), all measured from the pin. Where the
# rows are full and the legalizer puts a new diode further away, the diode is
# taken out again and the input is listed in the report as left without one:
# a far diode joins the net wherever the router finds it and adds wire. Pad
# inputs are listed, not mended, since the pads stand outside the rows.

set ::top_diode_layers {TopMetal1 TopMetal2}
set ::top_diode_reach_cell 10.0
set ::top_diode_reach_memory 30.0
set ::top_diode_reach_own 30.0
set ::top_diode_reach_own_memory 45.0
set ::top_diode_memory_span 50.0
if {![info exists ::top_diode_no_room]} {
  set ::top_diode_no_room {}
}

# 1 if the net's routed wire, or else its global-route guides, reach a top
# metal
proc net_on_top_metals {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $::top_diode_layers} {
        return 1
      }
    }
    return 0
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in $::top_diode_layers} {
      return 1
    }
  }
  return 0
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

proc is_memory {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(SRAM_NAME)}]
}

# half the perimeter of the box of a net's pins, diodes left out, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
    + max(0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

# Inputs that want a diode and have none, each as {net pin_name x y} in
# database units, where x y is where the diode goes; x and y are empty for a
# pad input. Inputs in ::top_diode_no_room are left out.
proc inputs_without_diode {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wanted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set diodes {}
    set inputs {}
    set memory_driven 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_diode $inst]} {
        lassign [$iterm getAvgXY] found x y
        set property [odb::dbStringProperty_find $inst top_diode_for]
        set serves [expr {$property eq "NULL" ? "" : [$property getValue]}]
        lappend diodes [list $x $y $serves]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal] && [is_memory $inst]} {
        set memory_driven 1
      }
    }
    if {$inputs eq {}} {
      continue
    }
    set on_top [net_on_top_metals $net]
    set long [expr {[net_span $net] > $::top_diode_memory_span}]
    foreach iterm $inputs {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [$iterm getName]
      set memory [is_memory $inst]
      if {!$on_top && !($long && ($memory_driven || $memory))} {
        continue
      }
      if {[dict exists $::top_diode_no_room $pin]} {
        continue
      }
      if {[string match sg13g2_IOPad* [$master getName]]} {
        lappend wanted [list $net $pin "" ""]
        continue
      }
      if {!$memory && [$master getType] ne "CORE"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set reach [expr {$memory ? $::top_diode_reach_memory : $::top_diode_reach_cell}]
      set own [own_reach $memory]
      set near 0
      foreach diode $diodes {
        lassign $diode dx dy serves
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance <= $reach || ($serves eq $pin && $distance <= $own)} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      if {$memory} {
        # in front of the memory's halo, as sram_diodes.tcl places them
        set box [$inst getBBox]
        set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - round(11.0 * $dbu)
                                              : [$box yMax] + round(11.0 * $dbu)}]
      } else {
        lassign [$inst getLocation] x y
      }
      lappend wanted [list $net $pin $x $y]
    }
  }
  return $wanted
}

# how far from its pin the diode made for it may stand: 30 um from a cell
# input, 45 um from a memory pin, whose diode goes 11 um out from the
# memory's edge
proc own_reach {memory} {
  return [expr {$memory ? $::top_diode_reach_own_memory : $::top_diode_reach_own}]
}

# the inputs of inputs_without_diode that a diode can mend (not pads)
proc inputs_to_mend {} {
  return [lsearch -all -inline -not -index 2 [inputs_without_diode] ""]
}

# Insert the diodes that inputs_without_diode asks for, or those of wanted,
# and legalize them, every other cell held; take out each one that lands
# further from its pin than reach (um), or by default than own_reach allows.
# Returns the nets that kept a new diode.
proc insert_input_diodes {stage report {wanted ""} {reach ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 951 "No diode cell sg13g2_antennanp."
  }
  if {$wanted eq ""} {
    set wanted [inputs_without_diode]
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set out [open $report a]
  set placed {}
  set pads 0
  set index 0
  foreach entry $wanted {
    lassign $entry net pin x y
    if {$x eq ""} {
      puts $out "diodes ($stage): pad input $pin left without a diode"
      incr pads
      continue
    }
    while {[$block findInst [format "input_diode_%s_%05d" $stage $index]] ne "NULL"} {
      incr index
    }
    set name [format "input_diode_%s_%05d" $stage $index]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode top_diode_for $pin
    lappend placed [list $name $x $y $pin $net]
  }
  if {$placed ne {}} {
    global_connect
    detailed_placement -max_displacement {200 40}
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # keep the diodes that landed within reach of their input, measured from
  # the pin as inputs_without_diode measures
  set nets {}
  set kept 0
  set removed 0
  foreach entry $placed {
    lassign $entry name x y pin net
    set diode [$block findInst $name]
    set iterm [$block findITerm $pin]
    set limit [expr {$reach ne "" ? $reach : [own_reach [is_memory [$iterm getInst]]]}]
    lassign [$iterm getAvgXY] found px py
    lassign [[$diode findITerm A] getAvgXY] found dx dy
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    if {$distance > $limit} {
      odb::dbInst_destroy $diode
      dict set ::top_diode_no_room $pin 1
      puts $out "diodes ($stage): no room within $limit um of $pin\
        (nearest place [format %.1f $distance] um away), left without a diode"
      incr removed
      continue
    }
    incr kept
    dict set nets [$net getName] $net
  }
  puts $out "diodes ($stage): $kept inserted on [dict size $nets] nets, $removed taken out again\
    for want of room, $pads pad inputs left"
  close $out
  utl::report "Input diodes ($stage): $kept inserted on [dict size $nets] nets, $removed without room"
  return [dict values $nets]
}

# {net pin x y} entries for named cell input pins, for insert_input_diodes
proc diodes_wanted_at {pins} {
  set block [ord::get_db_block]
  set wanted {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      utl::error FLW 953 "No input pin $pin on a net for a diode."
    }
    set inst [$iterm getInst]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getType] ne "CORE"} {
      utl::error FLW 954 "Pin $pin for a diode is not on a core cell."
    }
    lassign [$inst getLocation] x y
    lappend wanted [list [$iterm getNet] [$iterm getName] $x $y]
  }
  return $wanted
}
