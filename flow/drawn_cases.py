# Colfax-L2C drawn test layouts

import sys

import pya


# Draw the boxes of a list (layer/datatype x0 y0 x1 y1, in um) into a new top cell
def draw_boxes(path, layout, topcell, label):
    drawn = layout.create_cell(topcell)
    with open(path) as boxes_file:
        for number, line in enumerate(boxes_file, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 5 or fields[0].count("/") != 1:
                sys.exit(f"{label}: {path} line {number} is not 'layer/datatype x0 y0 x1 y1'")
            layer_number, datatype = map(int, fields[0].split("/"))
            drawn.shapes(layout.layer(layer_number, datatype)).insert(pya.DBox(*map(float, fields[1:])))
    return drawn
