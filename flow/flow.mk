# Layout stages: inputs, results and commands
#
# PNR_RUN comes from tools/tools.mk. It runs one Tcl script of OpenROAD commands on 8 threads and
# exits, so a stage is "$(PNR_RUN) flow/STAGE.tcl" run from the repository root.

FLOW_SCRIPTS = flow/settings.tcl flow/libraries.tcl flow/scan.tcl

FLOORPLAN_INPUTS = build/synth/cygnus_demod.v constraints/func.sdc $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl
FLOORPLAN_RESULT = build/floorplan/cygnus_demod.def

PLACE_INPUTS = build/floorplan/inputs.sha256 constraints/func.sdc $(FLOW_SCRIPTS) flow/place.tcl
PLACE_RESULT = build/place/cygnus_demod.def

# Pictures come from OpenROAD's own viewer, since the router draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
