# Layout stages: inputs, results and commands
#
# PNR_RUN comes from tools/tools.mk. It runs one Tcl script of OpenROAD commands on 8 threads and
# exits, so a stage is "$(PNR_RUN) flow/STAGE.tcl" run from the repository root.

FLOW_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/scan.tcl

FLOORPLAN_INPUTS = build/synth/cygnus_demod.v constraints/func.sdc $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl
FLOORPLAN_RESULT = build/floorplan/cygnus_demod.def

PLACE_INPUTS = build/floorplan/inputs.sha256 constraints/func.sdc $(FLOW_SCRIPTS) flow/place.tcl
PLACE_RESULT = build/place/cygnus_demod.def

STAGE_SCRIPTS = $(FLOW_SCRIPTS) flow/stage.tcl flow/corners.tcl flow/scan_hold.tcl flow/clock_report.tcl flow/timing_report.tcl

CTS_INPUTS = build/place/inputs.sha256 constraints/func.sdc $(STAGE_SCRIPTS) flow/cts.tcl
CTS_RESULT = build/cts/cygnus_demod.def

ROUTE_INPUTS = build/cts/inputs.sha256 constraints/func.sdc $(STAGE_SCRIPTS) flow/route.tcl
ROUTE_RESULT = build/route/cygnus_demod.def

# The finished layout: the routed database and DEF, the GDS and a picture
FINISH_INPUTS = build/route/inputs.sha256 flow/finish_gds.py flow/finish_picture.tcl
FINISH_RESULT = build/finish/cygnus_demod.gds
FINISH_RUN = cp build/route/cygnus_demod.odb build/route/cygnus_demod.def build/finish/ && \
  $(GDS_RUN) build/finish/cygnus_demod.def build/finish/cygnus_demod.gds && \
  PICTURE_DEF=build/finish/cygnus_demod.def PICTURE_PNG=build/finish/cygnus_demod.png $(PICTURE_RUN) flow/finish_picture.tcl

ECO_INPUTS = build/finish/inputs.sha256 constraints/func.sdc $(STAGE_SCRIPTS) flow/eco.tcl flow/finish_gds.py
ECO_RESULT = build/eco/cygnus_demod.gds

VIEWS_INPUTS = build/eco/inputs.sha256 constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/views.tcl
VIEWS_RESULT = build/views/cygnus_demod_shift.sdc

# The GDS is streamed by KLayout's Python module
GDS_RUN = python3 flow/finish_gds.py

# Pictures come from OpenROAD's own viewer, since the router draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
