# Reads LIB_FILES, with the clock gates' GCLK arcs freed of their conditions in a
# copy of each sequential library. OpenSTA takes the unconditional rising arc
# for a default and drops it while ENA or SE is held at 1, which leaves every
# register behind such a gate unclocked in shift mode.
proc read_liberty_icg {folder {lib_files ""} {corner ""}} {
  file mkdir $folder
  if {$lib_files eq ""} {
    set lib_files $::env(LIB_FILES)
  }
  foreach lib_file $lib_files {
    if {[string match *_SEQ_* [file tail $lib_file]]} {
      set copy [file join $folder [file tail $lib_file]]
      set partial $copy.[pid]
      set input [open $lib_file]
      set output [open $partial w]
      set in_gate 0
      while {[gets $input line] >= 0} {
        if {[regexp {^\s*cell\s*\((\w+)\)} $line -> cell]} {
          set in_gate [string match ICG* $cell]
        }
        if {$in_gate && [regexp {^\s*when : "\((ENA\) \+ \(!ENA \* SE|!ENA \* !SE)\)";} $line]} {
          continue
        }
        puts $output $line
      }
      close $input
      close $output
      file rename -force $partial $copy
      set lib_file $copy
    }
    if {$corner ne ""} {
      read_liberty -corner $corner $lib_file
    } else {
      read_liberty $lib_file
    }
  }
}
