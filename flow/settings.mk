export DESIGN = boleite_rtu
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export BUILD = build/flow

# libraries
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS = RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_2111*.lib.gz $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_2201*.lib.gz)) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
export SYNTH_LIBS = $(foreach vt,$(VT_FLAVOURS),$(call slow_libs,$(vt)))
# the fast corner, for hold from the clock tree on
fast_libs = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_FF_nldm_2111*.lib.gz $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_FF_nldm_2201*.lib.gz)) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib
export FAST_LIBS = $(foreach vt,$(VT_FLAVOURS),$(call fast_libs,$(vt)))
# the typical corner, for the clock tables of every corner
typical_libs = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_TT_nldm_2111*.lib.gz $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_TT_nldm_2201*.lib.gz)) \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib
export TYPICAL_LIBS = $(foreach vt,$(VT_FLAVOURS),$(call typical_libs,$(vt)))
export MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SITE = asap7sc7p5t

# synthesis
# flops without a scan twin are barred, since every register becomes a scan flop after the floorplan
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
export SYNTH_EFFORT = medium
export SYNTH_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export SYNTH_DIR = build/synth
# fine clock gates on enables of at least this many register bits
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_MIN_BITS = 4
# The enables of the miss table and the pending lists come out of the decision logic late in the
# cycle, and a gate is clocked earlier than its registers and needs 80 ps of setup. Their regional
# gates close them when the block is idle.
export CLOCK_GATE_EXCEPT = u_miss_table.* u_pending.*

# floorplan
# the outline of the specification's 62% at 3:2, fixed at RTL freeze from a routed run (plan, floorplan section)
export CORE_WIDTH = 269.028
export CORE_HEIGHT = 177.930
export CORE_MARGIN = 2.16
export CORE_UTILIZATION = 62
export ASPECT_RATIO = 1.5
export MACRO_CHANNEL = 15
export SOUTH_CHANNEL = 8
export MACRO_HALO = 1.0
export ROW_MIN_WIDTH = 10
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# power grid
export SUPPLY_PIN_LAYER = M7
export WIDE_MACROS = fakeram_256x128 fakeram7_256x32
export NARROW_MACROS = fakeregfile_32x46

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4

# scan
export SCAN_CHAINS_CORE = 14
export SCAN_CHAINS_FAB = 2
export SCAN_ENABLE_FANOUT = 24

# placement
export PLACE_DENSITY = 0.66
export PLACE_SEED = 1
export SETUP_MARGIN = 0
# spare logic cells for metal-only changes, as a share of the standard-cell area
export SPARE_AREA_PCT = 0.5

# clock tree
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_MAX_SKEW = 45
export HOLD_MARGIN = 5

# global route
export ROUTING_ADJUSTMENT = 0.25

# detailed route
export ROUTER_ITERATIONS = 64

# final
export FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
export GDS_ALLOW_EMPTY = fake.*
