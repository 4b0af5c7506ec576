# KEPT MODULES
# Read apart from the design and imported into it as cells, so that their
# hierarchy lasts through logic mapping and each is mapped alone. The netlist
# is flattened after mapping. Every other module is read and elaborated in
# one read as before. KEPT_ROOT is the path from the caller to the checkout.
KEPT_SOURCES := $(addprefix $(KEPT_ROOT),cells/ecp5/kept_select.sv rtl/ports/pointer_match.sv)
KEPT_MODULES := $(basename $(notdir $(KEPT_SOURCES)))
KEPT_READ    := $(foreach source,$(KEPT_SOURCES),read_slang $(source) --top $(basename $(notdir $(source)));)
KEPT_IMPORT  := $(addprefix --blackboxed-module ,$(KEPT_MODULES))
KEPT_FLATTEN := setattr -mod -unset keep_hierarchy $(KEPT_MODULES); flatten -noscopeinfo; opt_clean
