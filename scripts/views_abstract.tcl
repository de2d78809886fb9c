# Abstract LEF and netlists of the block

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] views_common.tcl]

lassign [views_revision] revision
set views $::env(VIEWS_DIR)
file mkdir $views
set lef [file join $views coboconk_rrg.lef]
set netlist [file join $views coboconk_rrg.v]
set supply_netlist [file join $views coboconk_rrg.pg.v]
file delete $lef $netlist $supply_netlist

# The Liberty tells physical-only cells from logic
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

# Abstract
# Every layer that the block uses is blocked whole, so the chip routes to the pins only and
# crosses the block above its top layer.
write_abstract_lef -bloat_occupied_layers $lef

# Netlist for simulation and STA, without fill, antenna, decap and tap cells
write_verilog -remove_cells [find_physical_only_masters] $netlist

# Netlist with every cell and its supply pins, for LVS and power-aware simulation
write_verilog -include_pwr_gnd $supply_netlist

foreach view [list $lef $netlist $supply_netlist] {
  if { ![file exists $view] || [file size $view] == 0 } {
    error "$view is missing or empty"
  }
}

# Revision in each file's first line
views_header $lef "# Coboconk-RRG $revision, abstract"
views_header $netlist "// Coboconk-RRG $revision, final netlist without physical-only cells"
views_header $supply_netlist "// Coboconk-RRG $revision, final netlist with every cell and its supply pins"
