# floorplan trial of release 1.7 through placement: the two-row arrangement, on the part's own copy
include rf64/rf64.mk
BUILD = build/rf64_rows
FLOW_SETTINGS = grade/settings.tcl lowpower/settings.tcl rf64/settings.tcl rf64/rows.tcl
COMPACT_SRC = build/rf64/src
