# ORFS flow of the itd block, included by the top Makefile and run from the root

FLOW_HOME ?= /opt/orfs/flow
ITD_WORK ?= build/itd
ITD_RESULTS = $(ITD_WORK)/results/asap7/itd/base
ITD_LOGS = $(ITD_WORK)/logs/asap7/itd/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ITD_WORK)

# an ORFS session in the flow's environment; the script must print its pass message
define orfs_run
	$(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) ITD_DB=$(3) $(5)
	grep -q "$(4)" $(ITD_LOGS)/$(2).log
endef

.PHONY: synth floorplan global-place place cts global-route route finish signoff-flow
synth:
	$(ORFS) synth
floorplan:
	$(ORFS) floorplan
global-place:
	$(ORFS) 3_3_place_gp
place:
	$(ORFS) place
cts:
	$(ORFS) cts
global-route:
	$(ORFS) grt
route:
	$(ORFS) route
finish:
	$(ORFS) finish

# Sign-off judges a database built from this checkout alone, so every step is run
# again from synthesis, the timing ECO included. The Vt mix is measured on the final database.
signoff-flow:
	$(ORFS) clean_all
	$(ORFS) finish
	$(MAKE) --no-print-directory eco

# checks
.PHONY: flow-ci ci-check check-floorplan place-report layout-image
flow-ci: global-place
	$(call orfs_run,flow/scripts/ci_check.tcl,ci_check,$(ITD_RESULTS)/3_3_place_gp.odb,FLW-0941,ITD_LEGAL=0)
	$(call orfs_run,scripts/check_floorplan.tcl,check_floorplan,$(ITD_RESULTS)/3_3_place_gp.odb,FLW-0951,ITD_LEGAL=0)

ci-check:
	$(call orfs_run,flow/scripts/ci_check.tcl,ci_check,$(ITD_RESULTS)/3_place.odb,FLW-0941)

ITD_FLOORPLAN_DB ?= $(ITD_RESULTS)/3_place.odb

check-floorplan:
	$(call orfs_run,scripts/check_floorplan.tcl,check_floorplan,$(ITD_FLOORPLAN_DB),FLW-0951)

place-report: place
	$(call orfs_run,flow/scripts/report_place.tcl,report_place,$(ITD_RESULTS)/3_place.odb,FLW-0961)

# picture of a database: the placed one by default, the routed one with
# ITD_IMAGE_DB=$(ITD_RESULTS)/6_final.odb ITD_IMAGE_NAME=itd_routed
ITD_IMAGE_DB ?= $(ITD_RESULTS)/3_place.odb
ITD_IMAGE_NAME ?= itd_placed
layout-image:
	$(call orfs_run,flow/scripts/layout_image.tcl,layout_image,$(ITD_IMAGE_DB),FLW-0971,QT_QPA_PLATFORM=offscreen ITD_IMAGE=$(ITD_WORK)/$(ITD_IMAGE_NAME).png)

# timing ECO on the routed block: threshold swaps only, so the routing stands; the
# flow's database is kept as 6_final_routed.odb and the GDS is streamed again. The
# setup target keeps the 22.3 ps of slack at SS that release 1.0 signed off with:
# after the leaf-gated tree the routed block read 19.6 ps, and two swaps of one
# register of the timing loop gave 23.1 ps (2026-12-25-tree). The ECO times the
# flow's SPEF with both corners loaded, and in trial 16 of 2026-12-25-tree it read
# 22.3 ps on the west stage's gate enable from wdb_in_valid where the sign-off read
# 15.7 ps, so the target carries 8 ps more than the 22.3 ps it keeps.
ITD_ECO_SETUP_PS ?= 31
ITD_ECO_HOLD_PS ?= 3

.PHONY: eco
eco:
	cp $(ITD_RESULTS)/6_final.odb $(ITD_RESULTS)/6_final_routed.odb
	$(call orfs_run,flow/scripts/eco_vt.tcl,eco,$(ITD_RESULTS)/6_final_routed.odb,FLW-0984,ITD_SPEF=$(ITD_RESULTS)/6_final.spef ITD_ECO_SETUP_PS=$(ITD_ECO_SETUP_PS) ITD_ECO_HOLD_PS=$(ITD_ECO_HOLD_PS) ITD_OUT_DB=$(ITD_RESULTS)/6_final.odb ITD_OUT_DEF=$(ITD_RESULTS)/6_final.def ITD_OUT_V=$(ITD_RESULTS)/6_final.v)
	$(ORFS) do-gds

# hand-off views of the routed block: GDS after the ECO, netlist, abstract, SPEF, an SDC
# of each mode and corner with the register arrivals as numbers, timing models at the
# slow and the fast corner, and the scan chain order. Each is written in a session of its own, and all are read back in
# OpenSTA against the flow's SDC and the flat block (flow/scripts/check_views.sh).
ITD_VIEWS = $(ITD_WORK)/views
ITD_VIEW_REPORTS = $(ITD_WORK)/reports/asap7/itd/base/views
ITD_VIEW_ARGS = ITD_SPEF=$(ITD_RESULTS)/6_final.spef ITD_VIEWS=$(ITD_VIEWS) ITD_VIEW_REPORTS=$(ITD_VIEW_REPORTS)

# the kit's Liberty of each corner, as the flow reads it
itd_libs = $(shell $(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# sdc_view(mode, corner, ORFS corner)
define sdc_view
	$(call orfs_run,flow/scripts/write_sdc_views.tcl,write_sdc_$(1)_$(2),$(ITD_RESULTS)/6_final.odb,FLW-0985,CORNERS=$(3) ITD_VIEW_MODE=$(1) ITD_VIEW_CORNER=$(2) ITD_VIEW_SDC=flow/sdc/itd_$(1).sdc ITD_VIEW_TEMPLATE=flow/sdc/views/itd_$(1).sdc.in ITD_VIEW_SLEWS=$(ITD_VIEW_REPORTS)/slews_$(1)_$(2).tcl $(ITD_VIEW_ARGS))
endef

# model_view(corner, ORFS corner, Liberty variable)
define model_view
	$(call orfs_run,flow/scripts/write_views.tcl,write_views_$(1),$(ITD_RESULTS)/6_final.odb,FLW-0981,CORNERS=$(2) ITD_VIEW_CORNER=$(1) ITD_VIEW_SDC=$(ITD_VIEWS)/itd_func_$(1).sdc ITD_VIEW_SLEWS=$(ITD_VIEW_REPORTS)/slews_func_$(1).tcl $(ITD_VIEW_ARGS))
	ITD_LIBS="$(call itd_libs,$(3))" ITD_VIEW_CORNER=$(1) ITD_VIEWS=$(ITD_VIEWS) ITD_VIEW_REPORTS=$(ITD_VIEW_REPORTS) \
	  sta -no_init -no_splash -threads 4 -exit flow/scripts/write_models.tcl > $(ITD_VIEW_REPORTS)/write_models_$(1).log 2>&1
	grep -q "itd_$(1)_min.lib written" $(ITD_VIEW_REPORTS)/write_models_$(1).log
endef

.PHONY: views views-check
views:
	rm -rf $(ITD_VIEW_REPORTS) $(ITD_VIEWS)/*.sdc $(ITD_VIEWS)/*.lib $(ITD_VIEWS)/itd.gds $(ITD_VIEWS)/itd_scan_chains.tsv
	mkdir -p $(ITD_VIEWS) $(ITD_VIEW_REPORTS)
	$(call sdc_view,func,ss,slow)
	$(call sdc_view,shift,ss,slow)
	$(call sdc_view,func,ff,fast)
	$(call sdc_view,shift,ff,fast)
	$(call model_view,ss,slow,SLOW)
	$(call model_view,ff,fast,FAST)
	cp $(ITD_RESULTS)/6_final.spef $(ITD_VIEWS)/itd.spef
	cp $(ITD_RESULTS)/6_final.gds $(ITD_VIEWS)/itd.gds
	cp $(ITD_RESULTS)/scan_chains.tsv $(ITD_VIEWS)/itd_scan_chains.tsv
	$(MAKE) --no-print-directory views-check

views-check:
	ITD_SS_LIBS="$(call itd_libs,SLOW)" ITD_FF_LIBS="$(call itd_libs,FAST)" \
	  bash flow/scripts/check_views.sh $(ITD_VIEWS) $(ITD_RESULTS) $(ITD_VIEW_REPORTS)
