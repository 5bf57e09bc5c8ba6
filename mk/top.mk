# Top level flow

# Coucal-PCL top, with the banks as hardened blocks
coucal_pcl_SDC ?= $(CURDIR)/constraints/coucal_pcl/flow.sdc
coucal_pcl_BANK_VIEWS := $(addprefix $(probe_bank_VIEWS)/probe_bank,.lef _slow.lib _fast.lib)
coucal_pcl_SOURCES := $(CURDIR)/rtl/coucal_pkg.sv \
	$(filter-out %/coucal_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv))) \
	$(coucal_pcl_BANK_VIEWS)
coucal_pcl_ORFS_ARGS = BANK_VIEWS=$(probe_bank_VIEWS)

$(eval $(call flow_level,coucal_pcl,base,$(coucal_pcl_SOURCES)))
$(coucal_pcl_RESULTS)/2_floorplan.odb: $(CURDIR)/flow/coucal_pcl/bumps.tcl

# Bank views, from the bank flow when they are missing
$(coucal_pcl_BANK_VIEWS) &:
	@echo "top: bank views missing, running the bank flow"
	$(MAKE) --no-print-directory probe_bank-abstract

.PHONY: top-synth top-floorplan top-place top-timing top-image

top-synth: coucal_pcl-synth
	@echo "top: netlist $(coucal_pcl_RESULTS)/1_2_yosys.v"
top-floorplan: coucal_pcl-floorplan
	@grep -h "FLW-091\|FLW-093[14]\|FLW-092\|FLW-094" $(coucal_pcl_LOGS)/2_*.log
top-place: coucal_pcl-place
top-timing: coucal_pcl-timing
top-image: coucal_pcl-image
