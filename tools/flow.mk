# TOOLS
SYNTH = gatesyn
PNR = laypnr
EQCHECK = eqcheck
VIEWER = openroad

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 6
export TMPDIR = /tmp

# Synthesis runs the team's Tcl script; the level's settings come through the environment.
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout steps run OpenROAD scripts from flow/.
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Pictures come from OpenROAD's GUI, drawn off screen.
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -gui -exit

# Every stage's content stamp includes these.
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(EQCHECK); do $$tool --version 2>/dev/null | head -1; done)
