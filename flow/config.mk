ITD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ITD_ROOT := $(abspath $(ITD_FLOW)/..)

export DESIGN_NAME     = itd
export DESIGN_NICKNAME = itd
export PLATFORM        = asap7

# design
ITD_RTL ?= $(sort $(wildcard $(ITD_ROOT)/rtl/*.v))
export VERILOG_FILES = $(ITD_RTL)
export SDC_FILE      = $(ITD_FLOW)/sdc/itd_func.sdc

# the flow times scan_en and test_mode as free inputs, so that shift paths get hold repair
export ITD_SCAN_FREE = 1
export ITD_SDC       = $(SDC_FILE)

# macros
ITD_MACROS = fakeram7_256x256 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(ITD_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ITD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT            = RVT LVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# DFFHQx4 has no scan twin. ICG cells stay usable because the RTL instantiates them
# in itd_cgate. The platform assigns this list with '=', so it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# outline
# The core is sized once, from the synthesized cell area and the macro area at a
# start utilization of 54%. The die is a 2:1 rectangle with a 1.08 um ring around the
# core. ITD_CELL_AREA_UM2 is replaced by the synthesized figure at RTL freeze.
ITD_CELL_AREA_UM2  ?= 6191.1
ITD_MACRO_AREA_UM2  = 8675.9
ITD_START_UTIL      = 0.54
ITD_RING_UM         = 1.08
ITD_CORE_HEIGHT := $(shell awk 'BEGIN { a = ($(ITD_CELL_AREA_UM2) + $(ITD_MACRO_AREA_UM2)) / $(ITD_START_UTIL); m = $(ITD_RING_UM); \
                     h = (-2 * m + sqrt(4 * m * m + 8 * a)) / 4; printf "%.2f", 0.27 * int(h / 0.27 + 0.999) }')
ITD_DIE_HEIGHT  := $(shell awk 'BEGIN { printf "%.2f", $(ITD_CORE_HEIGHT) + 2 * $(ITD_RING_UM) }')
ITD_DIE_WIDTH   := $(shell awk 'BEGIN { printf "%.2f", 2 * $(ITD_DIE_HEIGHT) }')
export DIE_AREA  = 0 0 $(ITD_DIE_WIDTH) $(ITD_DIE_HEIGHT)
export CORE_AREA = $(ITD_RING_UM) $(ITD_RING_UM) \
                   $(shell awk 'BEGIN { printf "%.2f %.2f", $(ITD_DIE_WIDTH) - $(ITD_RING_UM), $(ITD_DIE_HEIGHT) - $(ITD_RING_UM) }')
export ITD_CELL_AREA_UM2 ITD_START_UTIL

# floorplan
export MACRO_PLACEMENT_TCL = $(ITD_FLOW)/scripts/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export IO_CONSTRAINTS      = $(ITD_FLOW)/scripts/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PLACE_PINS_ARGS     = -min_distance 1 -min_distance_in_tracks
export TAPCELL_TCL         = $(ITD_FLOW)/scripts/tapcell.tcl
export PDN_TCL             = $(ITD_FLOW)/scripts/pdn.tcl
export POST_PDN_TCL        = $(ITD_FLOW)/scripts/pdn_post.tcl
export POST_FLOORPLAN_TCL  = $(ITD_FLOW)/scripts/scan_replace.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ITD_FLOW)/scripts/scan_stitch.tcl

# cells added by repair and buffering join the supplies, and the timing-loop region is
# released after global placement
export POST_GLOBAL_PLACE_TCL  = $(ITD_FLOW)/scripts/gpl_post.tcl
export POST_RESIZE_TCL        = $(ITD_FLOW)/scripts/resize_post.tcl
export POST_DETAIL_PLACE_TCL  = $(ITD_FLOW)/scripts/global_connect.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(ITD_FLOW)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(ITD_FLOW)/scripts/grt_post.tcl

# clock tree
# Clock gates of more than ITD_GATE_GROUP_SINKS registers are cloned, one clone for
# each compact group, and every gate of that size drives its registers itself as an
# ITD_LEAF_GATE (cts_pre.tcl). The tree builder then builds H-trees of BUFx12 to
# BUFx24 under a BUFx24 root, one to the gates, clustered by four within
# ITD_GATE_CLUSTER_UM, and one to the registers behind no gate. Its delay buffers
# are taken out, gates hung a level short get a buffer, and the ungated tree is
# lined up with the gated registers (cts_post.tcl). Macro clock pins are hung after the tree, each
# behind its own buffer, ahead of the register mean at the slow corner: the
# register file by ITD_MACRO_CLOCK_ADVANCE_PS and the fakerams by
# ITD_SRAM_CLOCK_ADVANCE_PS. Tree nets whose pins exceed ITD_CLOCK_SLEW_PS there are
# repaired in cts_post.tcl, those that reach register or macro clock pins from
# ITD_CLOCK_SLEW_MARGIN percent below it. Last, every leaf driver whose registers come
# more than ITD_LEAF_BAND_PS before the late reference (the time that all but
# ITD_LEAF_LATE_PERCENT percent of the registers reach) gets ITD_LEAF_PAD_BUFFER pads,
# after each leaf driver more than ITD_LEAF_LATE_PS after it is hung on a tree net
# within ITD_LEAF_REACH_UM that brings it nearer.
export PRE_CTS_TCL              = $(ITD_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL             = $(ITD_FLOW)/scripts/cts_post.tcl
export ITD_GATE_GROUP_SINKS     = 24
export ITD_GATE_GROUP_SPAN_UM   = 24
export ITD_GATE_GROUP_MIN_SINKS = 8
export ITD_LEAF_GATE            = ICGx5_ASAP7_75t_R
ITD_GATE_CLUSTER_UM             = 40
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -macro_clustering_size 4 -macro_clustering_max_diameter $(ITD_GATE_CLUSTER_UM) \
                                  -buf_list "BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R" \
                                  -root_buf BUFx24_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export ITD_LEAF_BAND_PS          = 36
export ITD_LEAF_LATE_PERCENT     = 3
export ITD_LEAF_PAD_BUFFER       = BUFx2_ASAP7_75t_R
export ITD_LEAF_LATE_PS          = 8
export ITD_LEAF_REACH_UM         = 40
export ITD_MACRO_CLOCK_ADVANCE_PS = 60
export ITD_SRAM_CLOCK_ADVANCE_PS  = 90
export ITD_MACRO_CLOCK_BUFFER     = BUFx24_ASAP7_75t_R
export ITD_CLOCK_SLEW_PS          = 60
export ITD_CLOCK_SLEW_MARGIN      = 20
export ITD_MACRO_HALO_UM          = $(MACRO_ROWS_HALO_X)

# repair
# Hold is repaired with 15 ps to spare at the fast corner and setup with none,
# because the flow times estimated wires and sign-off times extracted ones. The
# few paths that sign-off still finds short are closed by the timing ECO. A hold
# margin of 25 ps took 10,956 hold buffers after the tree against 3,930 at 15 ps
# (run M of 2026-12-24-signoff).
export HOLD_SLACK_MARGIN  = 15
# Slew is repaired to 70% of the limit, because the extracted wires of the
# pass-through bus and the scan enables were up to 36% slower than the flow's
# estimate (run J: 50 pins over at sign-off, run K with the margin: none).
export SLEW_MARGIN        = 30
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# reports
export PRE_FINAL_REPORT_TCL = $(ITD_FLOW)/scripts/final_pre.tcl
export SKIP_REPORT_METRICS ?= 1
export NUM_CORES ?= 8
