import pya

SIZE = 70.0
NAME = "bondpad_70x70"

# PCELL FROM THE KIT
layout = pya.Layout()
layout.dbu = 0.001
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise SystemExit("SG13_dev library not found: run klayout with -n sg13g2 and KLAYOUT_PATH set to the kit")
declaration = library.layout().pcell_declaration("bondpad")
variant = layout.add_pcell_variant(library, declaration.id(), {"diameter": f"{SIZE}u", "shape": "square"})

# The PCell is centred on its origin, while the pad ring places cells by their lower-left corner.
top = layout.create_cell(NAME)
half = int(round(SIZE / 2 / layout.dbu))
top.insert(pya.CellInstArray(variant, pya.Trans(pya.Vector(half, half))))
top.flatten(True)
layout.cleanup()
layout.write(gds)

# ABSTRACT
metals = ["Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
rect = f"RECT 0 0 {SIZE:.3f} {SIZE:.3f} ;"
lines = ["VERSION 5.8 ;", "", f"MACRO {NAME}", "  CLASS COVER ;", "  ORIGIN 0 0 ;",
         f"  FOREIGN {NAME} 0 0 ;", f"  SIZE {SIZE:.3f} BY {SIZE:.3f} ;", "  SYMMETRY X Y R90 ;",
         "  PIN pad", "    DIRECTION INOUT ;", "    USE SIGNAL ;", "    PORT"]
lines += [f"      LAYER {metal} ;\n        {rect}" for metal in metals]
lines += ["    END", "  END pad", "  OBS"]
lines += [f"    LAYER {metal} ;\n      {rect}" for metal in metals]
lines += ["  END", f"END {NAME}", "", "END LIBRARY", ""]
with open(lef, "w") as out:
    out.write("\n".join(lines))
