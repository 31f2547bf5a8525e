# ASAP7 platform files

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Library sets by corner and threshold
vt_libs = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_*.lib.gz)) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# The RVT buffers are read for the port drivers of the constraints alone
driver_lib = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

SLOW_LIBS    := $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS) $(call driver_lib,SS)
FAST_LIBS    := $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF) $(call driver_lib,FF)
TYPICAL_LIBS := $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT) $(call driver_lib,TT)

# The flow times both corners in every session from the floorplan on
CORNERS ?= slow fast

slow_VIEW_LIBS    := $(SLOW_LIBS)
typical_VIEW_LIBS := $(TYPICAL_LIBS)
fast_VIEW_LIBS    := $(FAST_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

SRAM_MASTER := fakeram_256x128
SRAM_LEF    := $(LEF_DIR)/$(SRAM_MASTER).lef
SRAM_LIB    := $(LIB_DIR)/$(SRAM_MASTER).lib

# The kit has no layout of its SRAMs, so they stay empty cells in the GDS
GDS_ALLOW_EMPTY := fakeram.*

# Barred cells. The platform bars the fractional drives. The four-drive Q
# flop has no scan twin, so synthesis maps to DFFHQN alone and the scan flops
# come in by the swap after the floorplan. Flops and clock gates stay LVT,
# and RVT serves the port drivers alone.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
SEQ_DONT_USE      := DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG* \
                     DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL
SYNTH_DONT_USE    := $(PLATFORM_DONT_USE) $(SEQ_DONT_USE) SDFH*
PNR_DONT_USE      := $(PLATFORM_DONT_USE) $(SEQ_DONT_USE)

TAP_CELL := TAPCELL_ASAP7_75t_L
FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
