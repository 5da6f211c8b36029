# aft_top: four hardened slices along the south and the top's own strip across the north
AFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export AFT_FLOW := $(AFT_ROOT)/flow

export DESIGN_NAME     = aft_top
export DESIGN_NICKNAME = aft_top

# Technology
export PLATFORM     = asap7
export PLATFORM_DIR = $(AFT_ROOT)/build/kit/asap7
export ASAP7_USE_VT = LVT RVT

# Sources; the slices come in as blocks from their views
AFT_DESIGN_JSON ?= $(AFT_ROOT)/designs/aft_top.json
export VERILOG_FILES := $(shell $(AFT_FLOW)/scripts/design_files.py $(AFT_ROOT) $(AFT_DESIGN_JSON))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files from $(AFT_DESIGN_JSON))
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = aft_slice

# Constraints, read again by the post-CTS hook under their own name
AFT_SDC ?= $(AFT_ROOT)/constraints/aft_top.sdc
export SDC_FILE      = $(AFT_SDC)
export AFT_SDC_FILES = $(AFT_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Macros: configuration SRAMs and the slice views
SLICE_VIEWS ?= $(AFT_ROOT)/build/aft_slice/results/asap7/aft_slice/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE_VIEWS)/aft_slice.lef
# Synthesis reads the slice as a black box, so it needs no slice view and can
# run before the slice is placed. The regfile's Liberty only lets the slice's
# RTL, which stays in the file list, elaborate.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
# The routed slice's layout, merged into the top's GDS
export ADDITIONAL_GDS  = $(SLICE_VIEWS)/6_final.gds
export SRAM_MASTERS    = fakeram7_256x32

# Corners: synthesis at the slow one, repair at both
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_VIEWS)/aft_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_VIEWS)/aft_slice_fast.lib
export LAYER_PARASITICS_FILE = $(AFT_FLOW)/scripts/set_rc.tcl

# Synthesis
export SYNTH_SCRIPT            = $(AFT_FLOW)/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# Kept whole and off the scan chains
export SYNTH_KEEP_MODULES      = aft_sync aft_reset_sync
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1
# Modules mapped for area: those with slack to spare, and the count update in
# its two modules. The update's reservation logic stays a few levels deep
# because the release arithmetic is mapped apart from it. On the delay script
# the update took 10,000 cells more. The count reads stay on the delay script:
# mapped by area they missed by 97 ps after placement.
export SYNTH_AREA_MODULES = aft_cred_merge aft_mesh_fifo aft_count_array aft_count_release

# Floorplan
# Outline 2:1 with the long side north: four slices of 117.342 um and three
# channels of 11.88 um fill 505 um of the width. Above the slices (4.32 to
# 186.30 um) the strip is 67 um deep.
export DIE_AREA  = 0 0 508.302 254.07
export CORE_AREA = 1.08 1.08 507.222 252.99
export FOOTPRINT_TCL       = $(AFT_FLOW)/scripts/pins.tcl
export PIN_LISTS           = $(AFT_FLOW)/aft_top/pins.txt $(AFT_FLOW)/aft_top/pins_south.txt
export PIN_PITCH           = 1.6
export PIN_SOUTH_PITCH     = 0.24
export PIN_EDGE_MARGIN     = 4.0
export MACRO_PLACEMENT_TCL = $(AFT_FLOW)/aft_top/macros.tcl
export MACRO_PLACE_HALO    = 1.5 1.5
export PDN_TCL             = $(AFT_FLOW)/aft_top/pdn.tcl
export POST_FLOORPLAN_TCL  = $(AFT_FLOW)/scripts/scan_enable.tcl
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(AFT_FLOW)/scripts/scan_stitch.tcl
# The top's chains lie in the strip and their ports on the south edge
export SCAN_ENDS_NEAR_PORTS  = 1
# The flow joins new cells to the supplies only at the end: repair buffers are
# joined right after they are added.
export POST_RESIZE_TCL       = $(AFT_FLOW)/scripts/supply_connect.tcl
# Chains 0 to 15 run through the slices and are joined in the RTL.
export SCAN_CHAINS = core_clk:scan_in[16]:scan_out[16] core_clk:scan_in[17]:scan_out[17] \
                     core_clk:scan_in[18]:scan_out[18] mesh_clk:scan_in[19]:scan_out[19]

# Clock tree and repair
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
# Percent inside the slew and capacitance limits at the flow's repairs:
# chain 6's routed top read 235 pins over sign-off's 320 ps at SS (worst
# 476 ps, long wires in the strip), which the first ECO round split with
# 1,010 buffers, most of its edits.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair after the tree works on the worst 20% of the failing endpoints:
# over all 396 of them it took 50 minutes at the top.
export TNS_END_PERCENT        = 20
export PRE_CTS_TCL            = $(AFT_FLOW)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(AFT_FLOW)/aft_top/post_cts.tcl
# The slices' port registers clock this much (ps) after the top's registers
# (post_cts.tcl)
export SLICE_CLOCK_LAG        = 30
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Final netlist
export PRE_FINAL_REPORT_TCL = $(AFT_FLOW)/scripts/unique_names.tcl
