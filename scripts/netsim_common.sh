# setup shared by the netlist simulations; the caller sets netsim_name before sourcing

netsim_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
netsim_build=$netsim_root/build/netsim
TOP_NETLIST=${TOP_NETLIST:-$netsim_root/build/flow/ibar_icf/results/asap7/ibar_icf/eco4/6_final.v}
PART_NETLIST=${PART_NETLIST:-$netsim_root/build/flow/icf_partition/results/asap7/icf_partition/eco/6_final.v}
ASAP7_PLATFORM=${ASAP7_PLATFORM:-/opt/orfs/flow/platforms/asap7}

netsim_fail() {
  echo "$netsim_name FAIL: $*"
  exit 1
}

netsim_require() {
  local tool
  for tool in "$@"; do
    command -v "$tool" > /dev/null || netsim_fail "$tool not found"
  done
}

netsim_netlists() {
  [ -s "$TOP_NETLIST" ] || netsim_fail "top netlist $TOP_NETLIST not found"
  [ -s "$PART_NETLIST" ] || netsim_fail "partition netlist $PART_NETLIST not found"
  grep -q "^module ibar_icf\b" "$TOP_NETLIST" || netsim_fail "$TOP_NETLIST holds no module ibar_icf"
  grep -q "^module icf_partition\b" "$PART_NETLIST" || netsim_fail "$PART_NETLIST holds no module icf_partition"
  echo "top netlist: $TOP_NETLIST"
  echo "partition netlist: $PART_NETLIST"
}

# cell models for RVT, LVT and SLVT from the kit's Liberty, written into the build folder.
# Yosys leaves out the integrated clock gates, so they are added here as a latch open
# while CLK is low and an AND. Verilator traces no signal inside a cell, because the
# activity file names the nets and pins of the netlists only.
netsim_cells() {
  netsim_cell_models=$netsim_build/cells/asap7_cells.v
  [ -s "$netsim_cell_models" ] && [ "$netsim_cell_models" -nt "${BASH_SOURCE[0]}" ] && return 0
  netsim_require yosys
  mkdir -p "$netsim_build/cells"
  local lib=$ASAP7_PLATFORM/lib/NLDM
  local files=()
  local group
  local vt
  for group in AO OA INVBUF SIMPLE SEQ; do
    for vt in RVT LVT SLVT; do
      local found=("$lib"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
      [ -f "${found[0]}" ] || netsim_fail "no Liberty for $group $vt in $lib"
      files+=("${found[0]}")
    done
  done
  local partial=$netsim_cell_models.$$
  echo "/*verilator tracing_off*/" > "$partial.head"
  yosys -q -p "read_liberty -ignore_miss_func ${files[*]}; opt -purge; write_verilog -noattr $partial.body" \
    > "$netsim_build/cells/yosys.log" 2>&1 || netsim_fail "cell models: yosys failed, see $netsim_build/cells/yosys.log"
  cat "$partial.head" "$partial.body" > "$partial"
  rm -f "$partial.head" "$partial.body"
  local gate
  for gate in $(grep -ho "cell (ICG[A-Za-z0-9_]*" "$lib"/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_*.lib | sed 's/cell (//'); do
    cat >> "$partial" << EOF
module $gate(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  done
  grep -q "^module ICGx1_ASAP7_75t_R" "$partial" || netsim_fail "cell models: no clock gate model"
  mv "$partial" "$netsim_cell_models"
}

# a copy of the cell models whose flops take a random state at time 0 when the simulation
# gets +power_up_seed, as flops do in silicon. Synthesis folds some synchronous resets
# into logic that feeds the flop's own output back to its next state (row[5] of the top's
# BIST sequencer), and four-state simulation cannot clear such a flop from X in reset.
netsim_power_up_cells() {
  netsim_power_up_models=$netsim_build/cells/asap7_cells_power_up.v
  [ -s "$netsim_power_up_models" ] && [ "$netsim_power_up_models" -nt "$netsim_cell_models" ] \
    && [ "$netsim_power_up_models" -nt "${BASH_SOURCE[0]}" ] && return 0
  local partial=$netsim_power_up_models.$$
  awk '
    /^module / { flop = $2 ~ /^(DFF|SDF)/ }
    { print }
    flop && /^  reg QN?;$/ {
      state = $2
      sub(/;/, "", state)
      print "  integer power_up_seed;"
      print "  initial"
      print "    if ($value$plusargs(\"power_up_seed=%d\", power_up_seed)) begin"
      print "      power_up_seed = power_up_seed ^ $random;"
      print "      power_up_seed = (power_up_seed ^ (power_up_seed >> 16)) * 73244475;"
      print "      power_up_seed = (power_up_seed ^ (power_up_seed >> 16)) * 73244475;"
      print "      " state " = power_up_seed[16];"
      print "    end"
    }' "$netsim_cell_models" > "$partial" || netsim_fail "power-up cell models"
  local flops
  local changed
  flops=$(grep -cE "^module (DFF|SDF)" "$partial")
  changed=$(grep -c "= power_up_seed\[16\];" "$partial")
  [ "$flops" -gt 0 ] && [ "$changed" -eq "$flops" ] \
    || netsim_fail "power-up cell models: $changed of $flops flop models changed"
  mv "$partial" "$netsim_power_up_models"
}
