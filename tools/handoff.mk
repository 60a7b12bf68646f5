# Hand-off folders of both levels for revisions A, B1 and C and of derivative D's
# top, with the top's own
# LEF and Liberty and stand-alone constraints, included by the top Makefile

HANDOFF := build/handoff
HANDOFF_PNR_THREADS ?= 4
HANDOFF_REVISIONS := A B1 C D
HANDOFF_MODES := func shift

# Where each revision's layouts and views stand. The B1 files are made by the
# revision's own rules. C's are built by its own make targets (rev_c.mk) and
# taken as they stand. A revision with a top only names its levels and the
# revision whose lanes it holds.
HANDOFF_LAYOUT_A_mcf_lane := build/mcf_lane/layout
HANDOFF_VIEWS_A_mcf_lane := build/mcf_lane/views
HANDOFF_LAYOUT_A_bahia_mcf := build/bahia_mcf/layout
HANDOFF_VIEWS_A_bahia_mcf := build/bahia_mcf/views
HANDOFF_LAYOUT_B1_mcf_lane := build/b1/mcf_lane/layout
HANDOFF_VIEWS_B1_mcf_lane := build/b1/mcf_lane/views
HANDOFF_LAYOUT_B1_bahia_mcf := build/b1/bahia_mcf/layout
HANDOFF_VIEWS_B1_bahia_mcf := build/b1/bahia_mcf/views
HANDOFF_LAYOUT_C_mcf_lane := $(C_LANE_LAYOUT)
HANDOFF_VIEWS_C_mcf_lane := $(C_LANE_VIEWS)
HANDOFF_LAYOUT_C_bahia_mcf := $(C_TOP_LAYOUT)
HANDOFF_VIEWS_C_bahia_mcf := $(C)/bahia_mcf/views
HANDOFF_LEVELS_D := bahia_mcf
HANDOFF_LANE_REVISION_D := C
HANDOFF_LAYOUT_D_bahia_mcf := $(D_TOP_LAYOUT)
HANDOFF_VIEWS_D_bahia_mcf := $(D)/bahia_mcf/views

handoff_levels = $(or $(HANDOFF_LEVELS_$(1)),mcf_lane bahia_mcf)
handoff_lane_revision = $(or $(HANDOFF_LANE_REVISION_$(1)),$(1))
handoff_lane_views = $(HANDOFF_VIEWS_$(call handoff_lane_revision,$(1))_mcf_lane)

# Working constraints of each revision, level and mode where they are not A's
# own (constraints/LEVEL_MODE.sdc): the file that is read, then any file that
# it reads beyond A's. C's lane shifts with A's constraints.
HANDOFF_SDC_C_mcf_lane_func := $(C_LANE_SDC)
HANDOFF_SDC_C_bahia_mcf_func := $(C_TOP_SDC)
HANDOFF_SDC_C_bahia_mcf_shift := constraints/bahia_mcf_c_shift.sdc
HANDOFF_SDC_D_bahia_mcf_func := $(D_TOP_SDC) $(C_TOP_SDC)
HANDOFF_SDC_D_bahia_mcf_shift := constraints/bahia_mcf_d_shift.sdc constraints/bahia_mcf_c_shift.sdc

# handoff_sdc REVISION LEVEL MODE, and every file that it reads
handoff_sdc = $(or $(HANDOFF_SDC_$(1)_$(2)_$(3)),constraints/$(2)_$(3).sdc)
handoff_sdc_inputs = $(call handoff_sdc,$(1),$(2),$(3)) constraints/$(2)_$(3).sdc constraints/$(2)_common.tcl

HANDOFF_CORNERS := slow typical fast

# The final stage of each level writes its SPEF beside the database, but the
# layout includes name only the database, so with -j the SPEF could be looked
# for before that stage has run.
$(HANDOFF_LAYOUT_A_mcf_lane)/final.spef: $(HANDOFF_LAYOUT_A_mcf_lane)/final.odb
$(HANDOFF_LAYOUT_A_bahia_mcf)/final.spef: $(HANDOFF_LAYOUT_A_bahia_mcf)/final.odb
$(HANDOFF_LAYOUT_C_mcf_lane)/final.spef: $(HANDOFF_LAYOUT_C_mcf_lane)/final.odb
$(HANDOFF_LAYOUT_C_bahia_mcf)/final.spef: $(HANDOFF_LAYOUT_C_bahia_mcf)/final.odb
$(HANDOFF_LAYOUT_D_bahia_mcf)/final.spef: $(HANDOFF_LAYOUT_D_bahia_mcf)/final.odb

# Top views
# One laypnr session for each corner, since with several corners loaded every
# view gets the slow corner's delays. The script drops the driving cells from
# its copy of the constraints. The LEF comes with the slow view.
TOP_VIEW_SCRIPTS := flow/bahia_mcf/views.tcl flow/bahia_mcf/config.tcl flow/bahia_mcf/load.tcl \
                    flow/common/platform.tcl flow/common/checks.tcl

# run_top_view VIEWS LAYOUT LANE_VIEWS CORNER WRITE_LEF SDC
define run_top_view
	@mkdir -p $(1)
	NUM_CORES=$(HANDOFF_PNR_THREADS) RESULTS_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(1))/reports \
	  LANE_VIEWS=$(abspath $(3)) ADDITIONAL_LEFS=$(abspath $(3))/mcf_lane.lef \
	  SDC_FILE=$(abspath $(6)) VIEWS_DIR=$(abspath $(1)) CORNERS=$(4) VIEWS_LEF=$(5) \
	  laypnr -threads $(HANDOFF_PNR_THREADS) -no_splash -exit flow/bahia_mcf/views.tcl \
	  > $(1)/$(4).log 2>&1 || { tail -n 30 $(1)/$(4).log; exit 1; }
endef

# top_views REVISION
define top_views
$(HANDOFF_VIEWS_$(1)_bahia_mcf)/bahia_mcf_slow.lib $(HANDOFF_VIEWS_$(1)_bahia_mcf)/bahia_mcf.lef &: \
    $(HANDOFF_LAYOUT_$(1)_bahia_mcf)/final.odb $(HANDOFF_LAYOUT_$(1)_bahia_mcf)/final.spef \
    $(call handoff_lane_views,$(1))/mcf_lane.lef $(call handoff_lane_views,$(1))/mcf_lane_slow.lib $(TOP_VIEW_SCRIPTS) \
    $(call handoff_sdc_inputs,$(1),bahia_mcf,func)
	$$(call run_top_view,$(HANDOFF_VIEWS_$(1)_bahia_mcf),$(HANDOFF_LAYOUT_$(1)_bahia_mcf),$(call handoff_lane_views,$(1)),slow,1,$(firstword $(call handoff_sdc,$(1),bahia_mcf,func)))

$(foreach corner,typical fast,
$(HANDOFF_VIEWS_$(1)_bahia_mcf)/bahia_mcf_$(corner).lib: \
    $(HANDOFF_LAYOUT_$(1)_bahia_mcf)/final.odb $(HANDOFF_LAYOUT_$(1)_bahia_mcf)/final.spef \
    $(call handoff_lane_views,$(1))/mcf_lane.lef $(call handoff_lane_views,$(1))/mcf_lane_$(corner).lib $(TOP_VIEW_SCRIPTS) \
    $(call handoff_sdc_inputs,$(1),bahia_mcf,func)
	$$(call run_top_view,$(HANDOFF_VIEWS_$(1)_bahia_mcf),$(HANDOFF_LAYOUT_$(1)_bahia_mcf),$(call handoff_lane_views,$(1)),$(corner),0,$(firstword $(call handoff_sdc,$(1),bahia_mcf,func)))
)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call top_views,$(revision))))

.PHONY: top-views top-views-b1 top-views-c

top-views: $(addprefix $(HANDOFF_VIEWS_A_bahia_mcf)/,bahia_mcf.lef $(foreach corner,$(HANDOFF_CORNERS),bahia_mcf_$(corner).lib))
top-views-b1: $(addprefix $(HANDOFF_VIEWS_B1_bahia_mcf)/,bahia_mcf.lef $(foreach corner,$(HANDOFF_CORNERS),bahia_mcf_$(corner).lib))
top-views-c: $(addprefix $(HANDOFF_VIEWS_C_bahia_mcf)/,bahia_mcf.lef $(foreach corner,$(HANDOFF_CORNERS),bahia_mcf_$(corner).lib))

# Stand-alone constraints
# One laypnr session for each level and mode reads the working constraints
# on the final layout and its SPEF at SS, TT and FF, with the tree built, and
# writes them out in full. Every port delay counts from a register clocked
# straight from the tree, the one nearest the registers' mean clock arrival
# at all three corners. The lane's memories and the top's lanes come in by
# their LEF and Liberty.
HANDOFF_SDC_DIR := $(HANDOFF)/sdc
HANDOFF_SDC_SCRIPTS := flow/common/handoff_sdc.tcl flow/common/platform.tcl flow/common/checks.tcl
HANDOFF_MEMORIES := fakeram_256x128 fakeregfile_128x64

handoff_sdc_views_mcf_lane =
handoff_sdc_views_bahia_mcf = $(addprefix $(call handoff_lane_views,$(1))/,mcf_lane.lef \
                                $(foreach corner,$(HANDOFF_CORNERS),mcf_lane_$(corner).lib))
handoff_sdc_env_mcf_lane = ADDITIONAL_LEFS="$(foreach memory,$(HANDOFF_MEMORIES),$(LANE_PLATFORM)/lef/$(memory).lef)" \
                           ADDITIONAL_LIBS="$(foreach memory,$(HANDOFF_MEMORIES),$(LANE_PLATFORM)/lib/NLDM/$(memory).lib)"
handoff_sdc_env_bahia_mcf = ADDITIONAL_LEFS=$(abspath $(call handoff_lane_views,$(1)))/mcf_lane.lef \
                            LANE_VIEWS=$(abspath $(call handoff_lane_views,$(1)))

# handoff_sdc_rule REVISION LEVEL MODE
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3).sdc: $(HANDOFF_LAYOUT_$(1)_$(2))/final.odb $(HANDOFF_LAYOUT_$(1)_$(2))/final.spef \
    $(call handoff_sdc_inputs,$(1),$(2),$(3)) $(call handoff_sdc_views_$(2),$(1)) $(HANDOFF_SDC_SCRIPTS)
	@mkdir -p $$(@D)
	DESIGN_NAME=$(2) RESULTS_DIR=$(abspath $(HANDOFF_LAYOUT_$(1)_$(2))) \
	  SDC_FILE=$(abspath $(firstword $(call handoff_sdc,$(1),$(2),$(3)))) HANDOFF_SDC=$$(abspath $$@) \
	  $(call handoff_sdc_env_$(2),$(1)) \
	  laypnr -threads $(HANDOFF_PNR_THREADS) -no_splash -exit flow/common/handoff_sdc.tcl \
	  > $$(basename $$@).log 2>&1 || { rm -f $$@; tail -n 30 $$(basename $$@).log; exit 1; }
	@grep '^handoff sdc: ' $$(basename $$@).log
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(revision),$(level),$(mode))))))

# Hand-off folders
# Each file is a copy of its source under the level's name, and the manifest
# lists every file with its checksum and source. Any other file in a folder,
# such as a constraint file of an older hand-off, is removed.

# handoff_sources REVISION LEVEL: pairs of file name and source
handoff_sources = \
  $(2).gds:$(HANDOFF_LAYOUT_$(1)_$(2))/final.gds \
  $(2).v:$(HANDOFF_LAYOUT_$(1)_$(2))/final.v \
  $(2).spef:$(HANDOFF_LAYOUT_$(1)_$(2))/final.spef \
  $(2).lef:$(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib:$(HANDOFF_VIEWS_$(1)_$(2))/$(2)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc:$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(mode).sdc)

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# handoff_level REVISION LEVEL
define handoff_level
$(foreach pair,$(call handoff_sources,$(1),$(2)),
$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(HANDOFF)/$(1)/$(2)/MANIFEST: $(foreach pair,$(call handoff_sources,$(1),$(2)),$(HANDOFF)/$(1)/$(2)/$(word 1,$(subst :, ,$(pair))))
	@{ echo "# $(2), revision $(1): written by make handoff (tools/handoff.mk) at commit $$$$(git rev-parse --short HEAD)"; \
	   echo "# sha256, file, source"; \
	   for pair in $(call handoff_sources,$(1),$(2)); do \
	     file=$$$${pair%%:*}; source=$$$${pair#*:}; \
	     echo "$$$$(sha256sum $$(@D)/$$$$file | cut -d' ' -f1)  $$$$file  $$$$source"; \
	   done; } > $$@.new
	@for file in $$$$(ls $$(@D)); do \
	  case " MANIFEST MANIFEST.new $(foreach pair,$(call handoff_sources,$(1),$(2)),$(word 1,$(subst :, ,$(pair)))) " in \
	    *" $$$$file "*) ;; \
	    *) rm -f $$(@D)/$$$$file; echo "$$@: removed $$$$file, which no source gives";; \
	  esac; \
	done
	@mv $$@.new $$@
	@echo "$$@: $$$$(($$$$(wc -l < $$@) - 2)) files"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),\
  $(eval $(call handoff_level,$(revision),$(level)))))

.PHONY: handoff handoff-a handoff-b1 handoff-c handoff-d

handoff: handoff-a handoff-b1 handoff-c handoff-d
handoff-a: $(HANDOFF)/A/mcf_lane/MANIFEST $(HANDOFF)/A/bahia_mcf/MANIFEST
handoff-b1: $(HANDOFF)/B1/mcf_lane/MANIFEST $(HANDOFF)/B1/bahia_mcf/MANIFEST
handoff-c: $(HANDOFF)/C/mcf_lane/MANIFEST $(HANDOFF)/C/bahia_mcf/MANIFEST
handoff-d: $(HANDOFF)/D/bahia_mcf/MANIFEST

# Stand-alone read of every hand-off SDC
# Each SDC is read in OpenSTA with its folder's netlist and SPEF, the kit's
# cells at SS and, for the top, the lane's Liberty from the lane's hand-off
# folder, as a user of the folders would. A read that sources any file, or
# that warns or fails, fails the check. The folders are taken as they stand.
HANDOFF_SDC_CHECKS := $(HANDOFF)/checks/sdc
HANDOFF_SDC_CHECK_JOBS ?= 4

# handoff_sdc_check REVISION LEVEL MODE
define handoff_sdc_check
.PHONY: handoff-sdc-check-$(1)-$(2)-$(3)
handoff-sdc-check-$(1)-$(2)-$(3): checks/handoff_sdc.tcl flow/common/platform.tcl
	@mkdir -p $(HANDOFF_SDC_CHECKS)
	@SDC_CHECK_LEVEL=$(2) SDC_CHECK_NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v SDC_CHECK_SPEF=$(HANDOFF)/$(1)/$(2)/$(2).spef \
	  SDC_CHECK_FILE=$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc \
	  SDC_CHECK_LIBS="$(if $(filter bahia_mcf,$(2)),$(HANDOFF)/$(call handoff_lane_revision,$(1))/mcf_lane/mcf_lane_slow.lib)" \
	  sta -no_init -no_splash -threads 1 -exit checks/handoff_sdc.tcl > $(HANDOFF_SDC_CHECKS)/$(1)_$(2)_$(3).log 2>&1 \
	  && status=0 || status=$$$$?; \
	grep -h '^hand-off sdc ' $(HANDOFF_SDC_CHECKS)/$(1)_$(2)_$(3).log || tail -n 20 $(HANDOFF_SDC_CHECKS)/$(1)_$(2)_$(3).log; \
	if [ $$$$status != 0 ] || ! grep -q '^hand-off sdc .*: PASS ' $(HANDOFF_SDC_CHECKS)/$(1)_$(2)_$(3).log; then \
	  echo "hand-off sdc of $(1) $(2) $(3) failed, see $(HANDOFF_SDC_CHECKS)/$(1)_$(2)_$(3).log"; exit 1; \
	fi
endef

HANDOFF_SDC_CHECK_SESSIONS := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),\
                                $(foreach mode,$(HANDOFF_MODES),handoff-sdc-check-$(revision)-$(level)-$(mode))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(call handoff_levels,$(revision)),\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_check,$(revision),$(level),$(mode))))))

.PHONY: handoff-sdc-check
handoff-sdc-check:
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_SDC_CHECK_JOBS) $(HANDOFF_SDC_CHECK_SESSIONS) \
	  && echo "handoff-sdc-check: $(words $(HANDOFF_SDC_CHECK_SESSIONS)) SDCs read on their own, every one passed" \
	  || { echo "handoff-sdc-check: failed, logs in $(HANDOFF_SDC_CHECKS)"; exit 1; }
