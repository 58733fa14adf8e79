# GDS FILL
# The abstract blocks Metal1 to Metal5 over the whole block, so the block carries its own fill.
# TopMetal1 is filled by the kit's filler macro, Activ and Metal1 to Metal5 by the tiled fill at
# the sizes and spaces below (NAME:SIZE:SPACE in um). GatPoly needs no fill.
# Activ fill can only go outside the cells, about 5% of the block. The kit's Activ pattern left
# Activ at 32.7%, under the 35% global minimum, so Activ is filled at the rules' largest width and
# smallest space. Metal4 and Metal5 are mostly free and are filled sparser to stay under 60%.
MERGED_GDS := $(FLOW)/6_merged.gds
FILL_WORK := $(FLOW)/fill
FILL_MACROS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros
# Fill keeps this far inside the outline, Activ by its largest keep-out (AFil.i), so that no shape
# of the chip outside can break a fill rule.
FILL_MARGIN := 3.0
FILL_ACTIV_MARGIN := 1.5
FILL_TILED := Activ:5.0:0.42 Metal1:5.0:0.6 Metal2:4.0:0.6 Metal3:4.0:0.6 Metal4:4.0:1.0 Metal5:3.5:1.5
FILL_THREADS := 4

# fill_gds IN,OUT
define fill_gds
mkdir -p $(FLOW)/logs
$(PYTHON) scripts/fill_gds.py --gds $(1) --top wve --out $(2) --work $(FILL_WORK) --macros $(FILL_MACROS) \
  --macro-cells $(SRAM_MASTER) --tiled $(FILL_TILED) --margin $(FILL_MARGIN) \
  --activ-margin $(FILL_ACTIV_MARGIN) --threads $(FILL_THREADS) \
  > $(FLOW)/logs/fill.log 2>&1 || { tail -20 $(FLOW)/logs/fill.log; exit 1; }
endef

# DENSITY
# The merged GDS is only measured. The filled one must meet every rule but TopMetal2's, which is
# the chip's layer.
DENSITY_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

.PHONY: density

density: $(FINAL).gds scripts/density_report.py
	mkdir -p $(FLOW)/reports
	$(PYTHON) scripts/density_report.py --gds $(MERGED_GDS) --top wve --threads $(FILL_THREADS) \
	  --report $(FLOW)/reports/density_merged.rpt --unjudged $(DENSITY_LAYERS)
	$(PYTHON) scripts/density_report.py --gds $(FINAL).gds --top wve --threads $(FILL_THREADS) \
	  --report $(FLOW)/reports/density.rpt --unjudged TopMetal2
