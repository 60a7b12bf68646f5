# Hand-off views of both levels for revisions A, B1 and C, and the top's own
# LEF and Liberty, included by the top Makefile

HANDOFF := build/handoff
HANDOFF_PNR_THREADS ?= 4
HANDOFF_REVISIONS := A B1 C

# Where each revision's layouts and views stand. The B1 files are made by the
# revision's own rules. C's are built by its own make targets (rev_c.mk) and
# taken as they stand.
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

# Functional constraints of each revision's top views, and the constraint
# files handed off with each level. C's constraints read A's, which go along
# with them.
HANDOFF_TOP_SDC_A := constraints/bahia_mcf_func.sdc
HANDOFF_TOP_SDC_B1 := constraints/bahia_mcf_func.sdc
HANDOFF_TOP_SDC_C := $(C_TOP_SDC)
HANDOFF_CONSTRAINTS_C_mcf_lane := mcf_lane_c_func.sdc mcf_lane_func.sdc mcf_lane_shift.sdc mcf_lane_common.tcl
HANDOFF_CONSTRAINTS_C_bahia_mcf := bahia_mcf_c_func.sdc bahia_mcf_c_shift.sdc bahia_mcf_func.sdc bahia_mcf_shift.sdc \
                                   bahia_mcf_common.tcl

HANDOFF_CORNERS := slow typical fast

# The final stage of each level writes its SPEF beside the database, but the
# layout includes name only the database, so with -j the SPEF could be looked
# for before that stage has run.
$(HANDOFF_LAYOUT_A_mcf_lane)/final.spef: $(HANDOFF_LAYOUT_A_mcf_lane)/final.odb
$(HANDOFF_LAYOUT_A_bahia_mcf)/final.spef: $(HANDOFF_LAYOUT_A_bahia_mcf)/final.odb
$(HANDOFF_LAYOUT_C_mcf_lane)/final.spef: $(HANDOFF_LAYOUT_C_mcf_lane)/final.odb
$(HANDOFF_LAYOUT_C_bahia_mcf)/final.spef: $(HANDOFF_LAYOUT_C_bahia_mcf)/final.odb

# Top views
# One laypnr session for each corner, since with several corners loaded every
# view gets the slow corner's delays. The script drops the driving cells from
# its copy of the constraints. The LEF comes with the slow view.
TOP_VIEW_SCRIPTS := flow/bahia_mcf/views.tcl flow/bahia_mcf/config.tcl flow/bahia_mcf/load.tcl \
                    flow/common/platform.tcl flow/common/checks.tcl \
                    constraints/bahia_mcf_func.sdc constraints/bahia_mcf_common.tcl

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
    $(HANDOFF_VIEWS_$(1)_mcf_lane)/mcf_lane.lef $(HANDOFF_VIEWS_$(1)_mcf_lane)/mcf_lane_slow.lib $(TOP_VIEW_SCRIPTS) \
    $(HANDOFF_TOP_SDC_$(1))
	$$(call run_top_view,$(HANDOFF_VIEWS_$(1)_bahia_mcf),$(HANDOFF_LAYOUT_$(1)_bahia_mcf),$(HANDOFF_VIEWS_$(1)_mcf_lane),slow,1,$(HANDOFF_TOP_SDC_$(1)))

$(foreach corner,typical fast,
$(HANDOFF_VIEWS_$(1)_bahia_mcf)/bahia_mcf_$(corner).lib: \
    $(HANDOFF_LAYOUT_$(1)_bahia_mcf)/final.odb $(HANDOFF_LAYOUT_$(1)_bahia_mcf)/final.spef \
    $(HANDOFF_VIEWS_$(1)_mcf_lane)/mcf_lane.lef $(HANDOFF_VIEWS_$(1)_mcf_lane)/mcf_lane_$(corner).lib $(TOP_VIEW_SCRIPTS) \
    $(HANDOFF_TOP_SDC_$(1))
	$$(call run_top_view,$(HANDOFF_VIEWS_$(1)_bahia_mcf),$(HANDOFF_LAYOUT_$(1)_bahia_mcf),$(HANDOFF_VIEWS_$(1)_mcf_lane),$(corner),0,$(HANDOFF_TOP_SDC_$(1)))
)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call top_views,$(revision))))

.PHONY: top-views top-views-b1 top-views-c

top-views: $(addprefix $(HANDOFF_VIEWS_A_bahia_mcf)/,bahia_mcf.lef $(foreach corner,$(HANDOFF_CORNERS),bahia_mcf_$(corner).lib))
top-views-b1: $(addprefix $(HANDOFF_VIEWS_B1_bahia_mcf)/,bahia_mcf.lef $(foreach corner,$(HANDOFF_CORNERS),bahia_mcf_$(corner).lib))
top-views-c: $(addprefix $(HANDOFF_VIEWS_C_bahia_mcf)/,bahia_mcf.lef $(foreach corner,$(HANDOFF_CORNERS),bahia_mcf_$(corner).lib))

# Hand-off folders
# Each file is a copy of its source under the level's name, and the manifest
# lists every file with its checksum and source.

# handoff_sources REVISION LEVEL: pairs of file name and source
handoff_sources = \
  $(2).gds:$(HANDOFF_LAYOUT_$(1)_$(2))/final.gds \
  $(2).v:$(HANDOFF_LAYOUT_$(1)_$(2))/final.v \
  $(2).spef:$(HANDOFF_LAYOUT_$(1)_$(2))/final.spef \
  $(2).lef:$(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib:$(HANDOFF_VIEWS_$(1)_$(2))/$(2)_$(corner).lib) \
  $(foreach file,$(or $(HANDOFF_CONSTRAINTS_$(1)_$(2)),$(2)_func.sdc $(2)_shift.sdc $(2)_common.tcl),$(file):constraints/$(file))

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
	@mv $$@.new $$@
	@echo "$$@: $$$$(($$$$(wc -l < $$@) - 2)) files"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,mcf_lane bahia_mcf,$(eval $(call handoff_level,$(revision),$(level)))))

.PHONY: handoff handoff-a handoff-b1 handoff-c

handoff: handoff-a handoff-b1 handoff-c
handoff-a: $(HANDOFF)/A/mcf_lane/MANIFEST $(HANDOFF)/A/bahia_mcf/MANIFEST
handoff-b1: $(HANDOFF)/B1/mcf_lane/MANIFEST $(HANDOFF)/B1/bahia_mcf/MANIFEST
handoff-c: $(HANDOFF)/C/mcf_lane/MANIFEST $(HANDOFF)/C/bahia_mcf/MANIFEST
