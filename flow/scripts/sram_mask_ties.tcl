# The stock tie repair gives every tied pin a tie cell of its own, which put 64 cells in front of each
# stripe-buffer SRAM's write-mask pins. One tie cell now drives all tied mask pins of an SRAM, and is
# kept from the repair steps, which would split it again and spread the new cells across the columns.
set block [ord::get_db_block]
set removed 0
set srams 0
set held {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set kept ""
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIEHI* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq ""} {
      continue
    }
    if {$kept eq ""} {
      set kept $net
      lappend held $net $tie
      incr srams
      continue
    }
    $iterm disconnect
    $iterm connect $kept
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "mask ties: $srams SRAMs with one tie cell each, $removed tie cells removed"
