.PHONY: size-table size-table-check

# the stage that the table waits for
SIZE_AFTER ?= synth

# cells, flops and area of each unit in the synthesized netlist, read with
# the flow's Liberty files (slow corner, LVT and SLVT, and the macros)
SIZE_LIBERTY = $(FLOW_PLATFORM)/lib/NLDM
SIZE_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")

size_table = python3 scripts/size_table.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
  --liberty $(SIZE_LIBERTY)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_* \
  --macros $(foreach macro,$(SIZE_MACROS),$(SIZE_LIBERTY)/$(macro).lib) --out $(1)

size-table: platform $(SIZE_AFTER)
	$(call size_table,doc/size_table.rst)

# the committed table against one written from the current netlist
size-table-check: platform $(SIZE_AFTER)
	$(call size_table,$(BUILD)/size_table.rst)
	diff -u doc/size_table.rst $(BUILD)/size_table.rst
