PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := R L SL
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# libraries of one corner in one threshold flavour
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(2)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(2)VT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)VT_$(1)_nldm_211120.lib.gz
export SLOW_LIBS := $(foreach vt,$(VT_TAGS),$(call corner_libs,SS,$(vt)))
export FAST_LIBS := $(foreach vt,$(VT_TAGS),$(call corner_libs,FF,$(vt)))
TYPICAL_LIBS := $(foreach vt,$(VT_TAGS),$(call corner_libs,TT,$(vt)))

# cells kept out of the netlist
# The smallest drives crowd the pins, the flop with a Q output (DFFHQx4) has no scan twin, falling-edge
# flops and latches have no place in the chains, and scan flops enter only by the layout's scan swap.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*

export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export SET_RC := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SCAN_TWINS := DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
