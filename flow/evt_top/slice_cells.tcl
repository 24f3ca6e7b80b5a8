# Port slice membership

# Registers, clock gates and macros keep their instance path in the flat
# netlist, the logic cells don't. Each logic cell goes to the port slice
# whose named cells it feeds, or to the shared logic if it feeds several.
# Returns a dictionary from instance name to "port N" or "shared".
proc slice_groups {block} {
  set owner [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match {_*} [$inst getName]]} continue
    set group shared
    if {[regexp {^\\?u_port_([0-7])[./]} [$inst getName] -> index]} {
      set group "port $index"
    }
    dict set owner [$inst getName] $group
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $group]
      }
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lassign $item net group
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![string match {_*} $name]} continue
        if {[dict exists $owner $name]} {
          set old [dict get $owner $name]
          if {$old eq $group || $old eq "shared"} continue
          set group shared
        }
        dict set owner $name $group
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [list [$input getNet] $group]
          }
        }
      }
    }
    set queue $next
  }
  return $owner
}
