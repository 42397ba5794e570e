import pya

layout = pya.Layout()
layout.read(gds)

for top in layout.top_cells():
    box = top.dbbox()
    print(f"top {top.name} {box.width():.3f} {box.height():.3f}")

names = [name for name in cells.split(",") if name]
placed = dict.fromkeys(names, 0)
for top in layout.top_cells():
    for instance in top.each_inst():
        if instance.cell.name in placed:
            placed[instance.cell.name] += instance.size()
for name in names:
    cell = layout.cell(name)
    box = cell.dbbox() if cell is not None else pya.DBox()
    print(f"cell {name} {placed[name]} {box.width():.3f} {box.height():.3f}")
