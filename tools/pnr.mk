# PLACE AND ROUTE
PNR = laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_THREADS = 8
PNR_OPTIONS = -exit -no_splash -threads $(PNR_THREADS)

# $(call pnr_session,SCRIPT,LOG): one script in a session of its own, the log kept whole
pnr_session = $(PNR) $(PNR_OPTIONS) -log $(2) $(1) > /dev/null || { tail -n 40 $(2); exit 1; }

# Settings of the router's own timer for the hand-off views, read by flow/views.tcl
export PNR_VIEW_HOOK = tools/pnr_views.tcl
