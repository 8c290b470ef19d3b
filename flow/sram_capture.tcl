# Memory read registers at the pin edge
#
# A memory's read data leaves its pin 6.9 ns after the clock at the slow
# corner, so the registers that take A_DOUT and B_DOUT have about 1.3 ns of
# wire left. Global placement pulls the readout's drain registers towards the
# readout and leaves them up to 500 um from their pins. Each register (and
# any buffer before it) is moved in front of its pin, outside the halo, and
# legalized there by detailed placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(12.0 * $dbu)}]
set moved 0
set memories 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  incr memories
  set box [$inst getBBox]
  set facing_down [expr {[$inst getOrient] eq "R0"}]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # follow buffers from the pin to the registers
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets current]
      foreach sink [$current getITerms] {
        set cell [$sink getInst]
        set master [$cell getMaster]
        set buffer [string match "sg13g2_buf*" [$master getName]]
        if {$cell eq $inst || [$sink isOutputSignal] || !($buffer || [$master isSequential])} {
          continue
        }
        set height [$master getHeight]
        set y [expr {$facing_down ? [$box yMin] - $clearance - $height : [$box yMax] + $clearance}]
        $cell setLocation $x $y
        incr moved
        if {$buffer} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
}

if {$memories != 8} {
  utl::error FLW 951 "Found $memories memories, expected 8."
}
utl::report "Memory read registers: $moved cells moved in front of their pins"
