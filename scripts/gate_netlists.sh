# Sourced by the gate-level checks. Each argument is a .odb, whose netlist is
# written into $work, or a .v. The netlists land in the array netlists, and
# the kit's cells, built from their Liberty functions, in $work/cells.v. The
# clock gate has no function there, and its model is in tests/models.
gate_netlists() {
  netlists=()
  local index=0 source netlist
  for source in "$@"; do
    [ -f "$source" ] || fail "$source not found"
    case $source in
      *.odb)
        netlist=$work/netlist$index.v
        NETLIST_ODB=$source NETLIST_V=$netlist openroad -no_init -exit scripts/write_netlist.tcl \
          >"$work/netlist$index.log" 2>&1 || fail "openroad could not write $netlist, see $work/netlist$index.log"
        ;;
      *.v)
        netlist=$source
        ;;
      *)
        usage
        ;;
    esac
    [ -s "$netlist" ] || fail "$netlist is empty"
    netlists+=("$netlist")
    index=$((index + 1))
  done
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    >"$work/cells.log" 2>&1 || fail "yosys could not write the cell models, see $work/cells.log"
}
