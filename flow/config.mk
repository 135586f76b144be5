# ---------------------------------------------------------------
# config.mk  ORFS design settings for the ofe block
# ---------------------------------------------------------------

OFE_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export OFE_FLOW_DIR  = $(OFE_ROOT)/flow
export OFE_RTL       ?= $(sort $(wildcard $(OFE_ROOT)/rtl/*.sv))
export OFE_FUNC_SDC  ?= $(OFE_ROOT)/constraints/ofe_func.sdc
export OFE_GRADE_DIR ?= $(OFE_ROOT)/build/grade
export LANES         ?= 5

# ===============================================================
# Design
# ===============================================================
export DESIGN_NAME        = ofe
export DESIGN_NICKNAME    = ofe
export PLATFORM           = asap7
export VERILOG_FILES      = $(OFE_RTL)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(OFE_FUNC_SDC)

# The hooks write their own timing reports, so the stock stage
# metrics are skipped to save time.
export SKIP_REPORT_METRICS = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# ===============================================================
# Libraries and corner
# ===============================================================
# Every stage times at SS. The Liberty files are the graded copies,
# which carry the 75 ps transition cap, so the platform's list is
# replaced rather than appended to.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

OFE_KIT_LIBS = $(foreach vt,L SL,\
                 $(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
                                 OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120 \
                                 SEQ_$(vt)VT_SS_nldm_220123,\
                   asap7sc7p5t_$(group).lib))
override export LIB_FILES = $(addprefix $(OFE_GRADE_DIR)/,$(OFE_KIT_LIBS) \
                              fakeram_256x128.lib fakeram_256x64.lib)

# From placement on, timing repair sees the slow corner for setup and
# the fast corner for hold. The SRAM has one typical view, used in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(addprefix $(OFE_GRADE_DIR)/,$(subst _SS_,_FF_,$(OFE_KIT_LIBS)) \
                          fakeram_256x128.lib fakeram_256x64.lib)

# The flow leaves scan_en free, so that the scan paths get their hold
# repair. Sign-off holds it at 0 in mode func.
export OFE_FLOW_SCAN_FREE = 1
export ADDITIONAL_LIBS = $(OFE_GRADE_DIR)/fakeram_256x128.lib \
                         $(OFE_GRADE_DIR)/fakeram_256x64.lib

# ===============================================================
# Synthesis
# ===============================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          :=

# ===============================================================
# Floorplan
# ===============================================================
# The outline follows the synthesized cell area, so the hook sets
# DIE_AREA and CORE_AREA before the floorplan is initialized.
export OFE_UTILIZATION  = 0.52
export OFE_ASPECT       = 1.3
export OFE_CORE_INSET   = 2.16
export OFE_MACRO_HALO   = 2.16
export OFE_CP_CHANNEL   = 10.0

export PRE_FLOORPLAN_TCL   = $(OFE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(OFE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(OFE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(OFE_FLOW_DIR)/macros.tcl
export PDN_TCL             = $(OFE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(OFE_FLOW_DIR)/pdn_post.tcl

export MACRO_ROWS_HALO_X = $(OFE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(OFE_MACRO_HALO)

# ===============================================================
# Routing layers
# ===============================================================
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Placement, clock tree, routing and finishing settings are kept apart,
# so that a change to them does not redo synthesis.
include $(OFE_ROOT)/flow/place.mk
include $(OFE_ROOT)/flow/cts.mk
include $(OFE_ROOT)/flow/route.mk
include $(OFE_ROOT)/flow/detail_route.mk
