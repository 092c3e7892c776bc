SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane

export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FAST_MACRO_LIBS)
# the typical corner serves only the timing views, which sign-off reads for power
export TYP_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(TYP_MACRO_LIBS)

# synthesis maps against the slow corner, and the platform would reset this to typical
override export LIB_FILES = $(SLOW_LIB_FILES)

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/rc.tcl
export SLOW_RCX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export FAST_RCX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export NOMINAL_RCX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
export TYP_RCX_RULES = $(NOMINAL_RCX_RULES)
export RCX_RULES = $(SLOW_RCX_RULES)

export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
