# Physical design targets, included by the root Makefile
AFT_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR   := $(AFT_ROOT)/build/kit/asap7

# Each level runs on its own pinned cores at a fixed thread count, so that a
# run repeats exactly: the slice on eight, the top on four, leaving three
# cores for simulation beside them.
SLICE_THREADS ?= 8
TOP_THREADS   ?= 4
SLICE_CPUS    ?= 0-7
TOP_CPUS      ?= 8-11

# The stock stage metrics cost minutes a stage; place_report.tcl gives the figures.
FLOW_SKIP_METRICS ?= 1

# ORFS on one level: $(call orfs,LEVEL,CPUS,WORK[,THREADS])
define orfs
mkdir -p $(3) && cd $(3) && TMPDIR=/tmp taskset -c $(2) $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(AFT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(3) \
	NUM_CORES=$(if $(4),$(4),$(if $(filter aft_top,$(1)),$(TOP_THREADS),$(SLICE_THREADS))) \
	SKIP_REPORT_METRICS=$(FLOW_SKIP_METRICS) $(FLOW_ARGS)
endef

SLICE_WORK = $(AFT_ROOT)/build/aft_slice
TOP_WORK   = $(AFT_ROOT)/build/aft_top
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/aft_slice/base
TOP_RESULTS   = $(TOP_WORK)/results/asap7/aft_top/base

.PHONY: slice-eco top-eco slice-vt top-vt
.PHONY: kit slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish \
        slice-abstract slice-report top-synth top-floorplan top-place top-cts top-grt top-route \
        top-finish top-report ci-flow top-synth-ci

# Technology set-up
kit: $(KIT_DIR)/config.mk
$(KIT_DIR)/config.mk: $(AFT_ROOT)/scripts/kit/make_kit.py
	python3 $(AFT_ROOT)/scripts/kit/make_kit.py

# Slice
slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish: slice-%: kit
	$(call orfs,aft_slice,$(SLICE_CPUS),$(SLICE_WORK)) $*

# One stage again from the saved database of the stage before, whatever the
# dates of the earlier inputs: make slice-redo-cts, top-redo-grt and so on
slice-redo-%: kit
	$(call orfs,aft_slice,$(SLICE_CPUS),$(SLICE_WORK)) do-$*

top-redo-%: kit
	$(call orfs,aft_top,$(TOP_CPUS),$(TOP_WORK)) do-$*

# Timing ECO on a routed level, in a folder of its own beside the run:
# $(call eco,LEVEL,CPUS,ECO_WORK,SOURCE_RESULTS,SDC,CLOCK_SPLIT,REGRID,SLEW_SPLIT,SETUP_ARGS,PORT_BUFFERS,
# PORT_SKEW,UNBUFFER,CLOCK_LIFT,PIN_BUFFERS,MACRO_CLOCK_BUFFERS,CLOCK_MOVE).
# The final report and GDS
# follow from the ECO's database; the synthesis netlist and scan records are
# carried over for the checks that read them. The scripts run from a copy in
# the ECO's folder, so that an edit can't reach a run in progress.
define eco
mkdir -p $(3)/results/asap7/$(1)/base
cp $(AFT_ROOT)/flow/scripts/eco.tcl $(AFT_ROOT)/flow/scripts/load_split.tcl $(AFT_ROOT)/flow/scripts/spef_keep.py $(3)/
for file in 1_2_yosys.v 1_synth.sdc scan_chains.txt clock_period.txt mem.json; do \
	if [ -f $(4)/$$file ]; then cp $(4)/$$file $(3)/results/asap7/$(1)/base/; fi; \
done
$(call orfs,$(1),$(2),$(3)) run ECO_SOURCE=$(4) ECO_SDC_FILES=$(5) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	ECO_CLOCK_SPLIT="$(6)" ECO_REGRID=$(7) ECO_SLEW_SPLIT="$(8)" ECO_SETUP_ARGS="$(9)" ECO_PORT_BUFFERS="$(10)" ECO_PORT_SKEW="$(11)" ECO_UNBUFFER="$(12)" ECO_CLOCK_LIFT="$(13)" ECO_PIN_BUFFERS="$(14)" ECO_MACRO_CLOCK_BUFFERS="$(15)" ECO_CLOCK_MOVE="$(16)" ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)" ECO_PAD_SITES=$(ECO_PAD_SITES) ECO_CLOCK_REHANG="$(ECO_CLOCK_REHANG)" ECO_REMOVE_BUFFERS="$(ECO_REMOVE_BUFFERS)" ECO_RESIZE="$(ECO_RESIZE)" ECO_DRY_RUN=$(ECO_DRY_RUN) RUN_SCRIPT=$(3)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
$(call orfs,$(1),$(2),$(3)) do-6_report do-gds
endef

# ECO_SPEF_DIR: a sign-off run's parasitics folder, to repair on its extraction
ECO_SPEF_DIR ?=
# ECO_REROUTE_NETS: nets whose wires go as well, where an earlier run's
# detailed route stopped with a pin not visited (DRT-0206) on them.
# ECO_DRY_RUN = 1 stops after the repair and global route.
ECO_REROUTE_NETS ?=
ECO_DRY_RUN ?=
# ECO_PAD_SITES: sites kept free beside each new or resized cell when it is
# legalised, so that untouched cells keep their pin access
ECO_PAD_SITES ?=
# ECO_CLOCK_REHANG: "BUFFER DRIVER ...": clock buffers fed from another
# buffer's output net. ECO_REMOVE_BUFFERS: buffers removed by name.
ECO_CLOCK_REHANG   ?=
ECO_REMOVE_BUFFERS ?=
# ECO_RESIZE: "INST CELL ...": cells resized by name
ECO_RESIZE ?=
SLICE_ECO_WORK ?= $(SLICE_WORK)_eco
TOP_ECO_WORK   ?= $(TOP_WORK)_eco
# A second round starts from the first round's results
SLICE_ECO_SOURCE ?= $(SLICE_RESULTS)
TOP_ECO_SOURCE   ?= $(TOP_RESULTS)
# The ECO repairs in the functional mode of sign-off; scan shift runs at 10 ns.
# The slice's long clock leaves are split where a register's clock slew at SS
# is over 55 ps (sign-off's limit is 60 ps at TT, where slews read 5 to 10%
# less on these wire-bound leaves): registers over 15 um from the leaf's
# driver, in groups of 10 um, each get a BUFx4f.
SLICE_ECO_CLOCK_SPLIT ?= 55 15 10 BUFx4f_ASAP7_75t_L
TOP_ECO_CLOCK_SPLIT   ?=
# TOP_ECO_REGRID = 1 builds the top's grid again from its PDN_TCL (M8 and M9 only differ)
TOP_ECO_REGRID        ?= 1
# The top's broadcasts from the strip to the slices' pins: nets whose driver's
# slew at SS is over 300 ps get a BUFx4f for each group of loads 20 um across
# that lies over 40 um from the driver. The repair's wire estimate misses them.
TOP_ECO_SLEW_SPLIT    ?= 300 40 20 BUFx4f_ASAP7_75t_R
TOP_ECO_SETUP_ARGS    ?= -skip_buffer_removal
# The slice's long signal nets in the same way: after ECO 6 one net from an
# AND2x6 to 29 port-record registers read 348 ps at SS at its far loads, which
# the repair's placement estimate had passed
SLICE_ECO_SLEW_SPLIT  ?= 300 15 10 BUFx4f_ASAP7_75t_R
# Slice input ports that reach a register's pin straight: scan_in[0] met the
# first flop of chain 0 with no buffer, 3.2 ps short of hold in shift mode
SLICE_ECO_PORT_BUFFERS ?= scan_in[0] BUFx2_ASAP7_75t_R
TOP_ECO_PORT_BUFFERS   ?=
# Top port registers clocked over 4% of the period from their clock's mean
# (sign-off allows 5%) move to a leaf of their branch within 30 um whose
# registers clock near the mean, at most six to a leaf; those left over 4.5%
# get their clock subtree lifted one level (port_skew_lift)
# (top ECO 4; ECOs 5 and 6 ran with it empty)
SLICE_ECO_PORT_SKEW    ?=
TOP_ECO_PORT_SKEW      ?=
# Hold buffers off paths under 5 ps of setup slack where the hold slack at
# their output is over 20 ps plus 20 ps of buffer delay
SLICE_ECO_UNBUFFER     ?=
TOP_ECO_UNBUFFER       ?= 5 20 20
# Clock buffers fed from their driver's input. These name top ECO 5's
# repeaters above the south-edge port registers (scan_out[16:18] and the
# reset synchronizer on core_clk, scan_out[19] on mesh_clk)
SLICE_ECO_CLOCK_LIFT   ?=
TOP_ECO_CLOCK_LIFT     ?= wire26719 wire26723
# The clock pins of the two outer slices, which the tree reached over 160 um
# of wire: two repeaters on the way and three more buffers beside the pin
TOP_ECO_PIN_BUFFERS    ?= u_slice0/clk BUFx12f_ASAP7_75t_L 2 3 u_slice3/clk BUFx12f_ASAP7_75t_L 2 3
# Route 4 and later: each configuration SRAM's clock pin on a buffer of its
# own, off the register leaf that the tree hangs it on
TOP_ECO_MACRO_CLOCK_BUFFERS ?=
# Clock buffers to the middle of their loads, resized (route 4's names)
TOP_ECO_CLOCK_MOVE          ?=
slice-eco: kit
	$(call eco,aft_slice,$(SLICE_CPUS),$(SLICE_ECO_WORK),$(SLICE_ECO_SOURCE),$(AFT_ROOT)/constraints/aft_slice_func.sdc,$(SLICE_ECO_CLOCK_SPLIT),,$(SLICE_ECO_SLEW_SPLIT),,$(SLICE_ECO_PORT_BUFFERS),$(SLICE_ECO_PORT_SKEW),$(SLICE_ECO_UNBUFFER),$(SLICE_ECO_CLOCK_LIFT),)

top-eco: kit
	$(call eco,aft_top,$(TOP_CPUS),$(TOP_ECO_WORK),$(TOP_ECO_SOURCE),$(AFT_ROOT)/constraints/aft_top_func.sdc,$(TOP_ECO_CLOCK_SPLIT),$(TOP_ECO_REGRID),$(TOP_ECO_SLEW_SPLIT),$(TOP_ECO_SETUP_ARGS),$(TOP_ECO_PORT_BUFFERS),$(TOP_ECO_PORT_SKEW),$(TOP_ECO_UNBUFFER),$(TOP_ECO_CLOCK_LIFT),$(TOP_ECO_PIN_BUFFERS),$(TOP_ECO_MACRO_CLOCK_BUFFERS),$(TOP_ECO_CLOCK_MOVE))

# Threshold-voltage ECO on a routed level (flow/scripts/vt_swap.tcl): RVT and
# LVT cells of one footprint swap with no wire touched, timed on sign-off's
# extraction of the source. $(call vt,LEVEL,CPUS,VT_WORK,SOURCE_RESULTS,SDC,CORNERS,SLEW_LIMIT)
define vt
mkdir -p $(3)/results/asap7/$(1)/base
cp $(AFT_ROOT)/flow/scripts/vt_swap.tcl $(3)/
for file in 1_2_yosys.v 1_synth.sdc scan_chains.txt clock_period.txt mem.json; do \
	if [ -f $(4)/$$file ]; then cp $(4)/$$file $(3)/results/asap7/$(1)/base/; fi; \
done
$(call orfs,$(1),$(2),$(3)) run CORNERS="$(6)" VT_SOURCE=$(4) VT_SDC_FILES=$(5) VT_SLEW_LIMIT=$(7) \
	VT_SPEF_DIR=$(VT_SPEF_DIR) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	VT_SETUP_GUARD=$(VT_SETUP_GUARD) VT_TO_LVT="$(VT_TO_LVT)" VT_DRY_RUN=$(VT_DRY_RUN) RUN_SCRIPT=$(3)/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt
$(if $(VT_DRY_RUN)$(VT_NO_FINISH),,$(call orfs,$(1),$(2),$(3)) do-6_report do-gds)
endef

# VT_SPEF_DIR: the sign-off run's parasitics folder of the source database.
# Margins in ps: paths under VT_SETUP_MARGIN get LVT; a hold path under
# VT_HOLD_MARGIN gets RVT on a cell with over VT_SETUP_GUARD of setup slack.
VT_SPEF_DIR     ?=
VT_SETUP_MARGIN ?= 10
VT_HOLD_MARGIN  ?= 3
VT_SETUP_GUARD  ?= 30
VT_DRY_RUN      ?=
# VT_TO_LVT: cells taken to LVT by name before the passes, and kept there
VT_TO_LVT       ?=
# VT_NO_FINISH = 1 writes the database without the final report and GDS,
# for a later ECO stage that starts from it
VT_NO_FINISH    ?=
SLICE_VT_SOURCE ?= $(SLICE_ECO_WORK)/results/asap7/aft_slice/base
SLICE_VT_WORK   ?= $(SLICE_ECO_WORK)_vt
TOP_VT_SOURCE   ?= $(TOP_ECO_WORK)/results/asap7/aft_top/base
TOP_VT_WORK     ?= $(TOP_ECO_WORK)_vt
# Slew: Liberty's limit is 320 ps; the slice's drivers go to LVT from 300 ps,
# since ECO 6's rerouted nets read 348 ps at SS where the repair's estimate
# had passed them. The top has no typical views of the slice.
SLICE_VT_SLEW_LIMIT ?= 300
TOP_VT_SLEW_LIMIT ?= 320
slice-vt: kit
	$(call vt,aft_slice,$(SLICE_CPUS),$(SLICE_VT_WORK),$(SLICE_VT_SOURCE),$(AFT_ROOT)/constraints/aft_slice_func.sdc,slow typical fast,$(SLICE_VT_SLEW_LIMIT))

top-vt: kit
	$(call vt,aft_top,$(TOP_CPUS),$(TOP_VT_WORK),$(TOP_VT_SOURCE),$(AFT_ROOT)/constraints/aft_top_func.sdc,slow fast,$(TOP_VT_SLEW_LIMIT))

# Views of the placed slice for the top, one corner a session. This and the
# report targets read what the stage targets left, and rebuild nothing.
SLICE_VIEW_STAGE ?= 6_final
slice-abstract: kit
	for corner in slow typical fast; do \
		$(call orfs,aft_slice,$(SLICE_CPUS),$(SLICE_WORK)) run CORNERS=$$corner \
			ABSTRACT_SOURCE=$(SLICE_VIEW_STAGE) RUN_SCRIPT=$(AFT_ROOT)/flow/scripts/write_abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# Placement figures at SS, the picture and the excerpt for runs/: $(call place_report,LEVEL,CPUS,WORK)
define place_report
for stage in 3_3_place_gp 3_5_place_dp; do \
	$(call orfs,$(1),$(2),$(3)) run CORNERS=slow REPORT_STAGE=$$stage \
		RUN_SCRIPT=$(AFT_ROOT)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
done
$(call orfs,$(1),$(2),$(3)) run REPORT_STAGE=3_5_place_dp PLACE_IMAGE=$(AFT_ROOT)/runs/$(1)_place.png \
	RUN_SCRIPT=$(AFT_ROOT)/flow/scripts/place_image.tcl RUN_LOG_NAME_STEM=place_image
python3 $(AFT_ROOT)/flow/scripts/place_summary.py $(1) $(3) $(AFT_ROOT)/runs/$(1)_place.txt
endef

$(SLICE_RESULTS)/aft_slice.lef:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) slice-finish slice-abstract

slice-report: kit
	$(call place_report,aft_slice,$(SLICE_CPUS),$(SLICE_WORK))

# Top
top-synth: kit
	$(call orfs,aft_top,$(TOP_CPUS),$(TOP_WORK)) synth

top-floorplan top-place top-cts top-grt top-route top-finish: top-%: kit $(SLICE_RESULTS)/aft_slice.lef
	$(call orfs,aft_top,$(TOP_CPUS),$(TOP_WORK)) $*

top-report: kit
	$(call place_report,aft_top,$(TOP_CPUS),$(TOP_WORK))

# CI: the slice through global placement on eight threads, then the checks.
# The floorplan's timing repair and the timing and routability passes of
# global placement are left out here: the checks judge constraints, macros
# and supplies, not slack or congestion.
# CI builds in the slice's own folder, where its checks look. In a folder that
# already holds a full run, the stages that are up to date are not rebuilt.
CI_CPUS    ?= 0-7
CI_THREADS ?= 8
CI_WORK    ?= $(SLICE_WORK)
ci-flow: kit
	$(call orfs,aft_slice,$(CI_CPUS),$(CI_WORK)) NUM_CORES=$(CI_THREADS) REMOVE_ABC_BUFFERS=1 \
		GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 $(CI_WORK)/results/asap7/aft_slice/base/3_3_place_gp.odb
	$(call orfs,aft_slice,$(CI_CPUS),$(CI_WORK)) NUM_CORES=$(CI_THREADS) run CHECK_STAGE=3_3_place_gp \
		RUN_SCRIPT=$(AFT_ROOT)/flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=ci_checks
	python3 $(AFT_ROOT)/flow/scripts/check_flow.py \
		$(CI_WORK)/logs/asap7/aft_slice/base/ci_checks.log \
		$(CI_WORK)/reports/asap7/aft_slice/base/ci_check_setup.rpt

# The top's netlist for early sign-off in CI: synthesis alone needs no slice view.
top-synth-ci: kit
	$(call orfs,aft_top,$(CI_CPUS),$(TOP_WORK)) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
