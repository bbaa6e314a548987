#!/bin/bash
# Shows scripts/scan_enable_check.tcl failing on a bad input: a copy of the
# level's database with one scan flop's SE pin moved onto a net of its own,
# driven by a tie cell, must fail the check, and the database itself must pass.
# Usage: scripts/scan_enable_check_selftest.sh LEVEL.odb
set -euo pipefail
odb=$(realpath "$1")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/break.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match SDF* [[\$inst getMaster] getName]]} {
    set tie [odb::dbInst_create \$block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] selftest_tie]
    set net [odb::dbNet_create \$block selftest_se]
    [\$tie findITerm L] connect \$net
    set se [\$inst findITerm SE]
    \$se disconnect
    \$se connect \$net
    puts "selftest: [\$inst getName]/SE moved onto a tie cell"
    break
  }
}
write_db $work/broken.odb
TCL
openroad -exit -no_splash "$work/break.tcl" > "$work/break.log" 2>&1 || { cat "$work/break.log"; exit 1; }
if CHECK_ODB=$work/broken.odb openroad -exit -no_splash scripts/scan_enable_check.tcl > "$work/broken.log" 2>&1; then
  echo "selftest FAILED: the check passed a database with a tied SE pin"; exit 1
fi
grep -m1 "^FAIL" "$work/broken.log"
if ! CHECK_ODB=$odb openroad -exit -no_splash scripts/scan_enable_check.tcl > "$work/good.log" 2>&1; then
  tail -5 "$work/good.log"; echo "selftest FAILED: the check failed the database itself"; exit 1
fi
tail -1 "$work/good.log"
echo "selftest PASS: the check fails on the broken copy and passes the database"
