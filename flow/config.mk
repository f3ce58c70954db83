# Flow settings

# Platform
# FLOW_HOME names the installed OpenROAD flow scripts' flow folder, as the tools' environment sets it.
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set; it must name the flow folder of the installed OpenROAD flow scripts)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Slow corner, LVT first, SLVT where timing needs it
VT_TAGS := L SL
SLOW_LIBS := $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Fast corner, for hold
FAST_LIBS := $(foreach vt,LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

THREADS ?= 8

# Synthesis
LANES ?= 8
SYNTH_PERIOD_PS := 1000
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
TIE_LOW_CELL := TIELOx1_ASAP7_75t_L
TIE_HIGH_CELL := TIEHIx1_ASAP7_75t_L
BUFFER_CELL := BUFx2_ASAP7_75t_L
# DFFHQx4 has no scan twin, and the xp sizes are the platform's own exclusions
# AO and OA gates with five or more inputs are left out too. In the initial iteration of route-init-1 the five of them
# that synthesis used (AO221x1, AO222x2, OA33x2, OA222x2, AO32x1, 4,426 cells) carried 4.4 to 9.7 times the mean of
# the M1 to M2 markers a cell, and 5.1 to 9.2 times away from the hot spot west of frontier 0, while NAND2x1 and NOR2x1
# carried a third of it. Their pins leave the router no access point clear of the neighbours' stubs.
COMPLEX_GATES := AO221* AO222* AO32* AO322* AO33* AO331* AO332* AO333* AOI221* \
                 OA221* OA222* OA33* OA331* OA332* OA333*
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* $(COMPLEX_GATES)

# Floorplan
# Cells grow after the scan netlist by repair, the clock tree and hold buffers.
CORE_UTILIZATION := 54
CELL_GROWTH := 1.15
TAP_CELL := TAPCELL_ASAP7_75t_L
# Core of the frozen outline, 300.510 x 200.340 um die (3:2)
# Cells, taps and macros of the first routed netlist (31,301.8 um2) fill 53.9% of this core.
CORE_WIDTH := 296.190
CORE_HEIGHT := 196.020

# Routing layers
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
SUPPLY_LAYERS := M8 M9

# Wire RC before global route
# The platform's averaged wire RC made placement estimates optimistic against global route. On the worst 200 setup
# paths of route-2 at global route (471 signal nets), routes ran 1.44 times the placement length, 15% on M2 and 24% on
# M3, with 3,382 vias. Global-route R and C over placement length give the values below (kohm/um, fF/um), against
# 0.0323 and 0.1733 in the platform. Clock nets (2,489) ran 1.27 times their length, 66% on M2 and M3.
export WIRE_RES_SIGNAL := 0.0483
export WIRE_CAP_SIGNAL := 0.229
export WIRE_RES_CLOCK := 0.0644
export WIRE_CAP_CLOCK := 0.186

# Placement
# Cells fill about 42% of the core that the macros leave. At a target of 0.60 and no padding they were packed
# at 0.5 to 0.7 in clumps beside wide empty areas, and route-2's markers followed the packed cells.
# One site of padding on each side frees the M2 pin stubs of abutted cells.
PLACE_DENSITY := 0.55
export PLACE_PADDING := 1
# Cells that drive clock nets take more (flow/padding.tcl).
export CLOCK_PADDING := 4
PLACE_DRIVEN ?= timing routability

# Global routing
# Setup passes per failing endpoint in the repair on global-route parasitics
export GRT_SETUP_PASSES := 10

# Detailed routing
# The router stops earlier on its own once no marker is left. route_watch.py stops a run whose count stalls.
# route-5 stood at 59 markers after iteration 18 and at 57 after 21, from the same spot, at 5 to 10 minutes an
# iteration, so iterations after 18 cost about half an hour for two markers.
ROUTE_END_ITERATION := 18
export ROUTE_REPORT_STEP := 5
