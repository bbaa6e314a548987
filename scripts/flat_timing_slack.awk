# A slack of "-" means the session timed no such path, and -0.0 is a negative
# slack of under 0.05 ps: both fail.
BEGIN {
  split("setup_wns setup_tns hold_wns hold_tns into_part_setup into_part_hold out_of_part_setup out_of_part_hold", names)
  failed = 0
}

NF != 10 {
  print "flat_timing: " FILENAME ": unparsed row: " $0 " FAIL"
  failed = 1
  next
}

{
  missed = ""
  for (column = 3; column <= NF; column++) {
    if ($column !~ /^-?[0-9]+\.[0-9]+$/) {
      missed = missed " " names[column - 2] " not timed"
    } else if ($column ~ /^-/) {
      missed = missed " " names[column - 2] " " $column
    }
  }
  if (missed != "") {
    print "flat_timing: " $1 " " $2 missed " FAIL"
    failed = 1
  }
  rows++
}

END {
  if (rows == 0) {
    print "flat_timing: no rows FAIL"
    failed = 1
  }
  exit failed
}
