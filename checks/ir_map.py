import csv

import pya

# Text needs Qt's platform layer, which klayout -zz leaves out, so this runs
# under klayout -z with QT_QPA_PLATFORM=offscreen. The inputs come as -rd
# variables: voltages, png, net, supply, die, title and macros.

die_width, die_height = (float(value) for value in die.split())
supply_v = float(supply)

# worst drop in bins of about 1/80 of the longer side, 7 pixels each
bins_wide = 80 if die_width >= die_height else max(1, round(80 * die_width / die_height))
bin_um = die_width / bins_wide
bins_high = max(1, round(die_height / bin_um))
zoom = 7
pixels_wide = bins_wide * zoom
pixels_high = bins_high * zoom

drops = {}
instance_drops = {}
worst = (0.0, 0.0, 0.0)
with open(voltages) as stream:
    for row in csv.DictReader(stream):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = supply_v - volts if net != "VSS" else volts
        instance_drops[row["Instance"].replace("\\", "")] = drop
        cell = (min(bins_wide - 1, int(x / bin_um)), min(bins_high - 1, int(y / bin_um)))
        drops[cell] = max(drop, drops.get(cell, 0.0))
        if drop > worst[0]:
            worst = (drop, x, y)
top_drop = worst[0] if worst[0] > 0 else 1e-9


def colour(fraction):
    stops = [(0.0, (40, 40, 160)), (0.35, (0, 160, 200)), (0.6, (80, 200, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return pya.QColor(*(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb)))
    return pya.QColor(*stops[-1][1])


# map, legend to the right, title above
margin = 8
title_height = 22
legend_width = 150
picture = pya.QImage(pixels_wide + legend_width + 2 * margin, pixels_high + title_height + 2 * margin,
                     pya.QImage.Format_RGB32)
picture.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(picture)
painter.fillRect(margin, margin + title_height, pixels_wide, pixels_high, pya.QColor(200, 200, 200))
for (column, row), drop in drops.items():
    painter.fillRect(margin + column * zoom, margin + title_height + (bins_high - 1 - row) * zoom, zoom, zoom,
                     colour(drop / top_drop))

# macros in the colour of the drop at their supply pins
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(60, 60, 60)), 1))
with open(globals().get("macros", "/dev/null")) as stream:
    for line in stream:
        name, *corners = line.split("\t")
        left, bottom, right, top = (float(value) / bin_um * zoom for value in corners)
        box = pya.QRect(margin + round(left), margin + title_height + pixels_high - round(top),
                        max(1, round(right - left)), max(1, round(top - bottom)))
        painter.fillRect(box, colour(instance_drops.get(name, 0.0) / top_drop))
        painter.drawRect(box)

# worst point
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 2))
centre_x = margin + round(worst[1] / bin_um * zoom)
centre_y = margin + title_height + pixels_high - round(worst[2] / bin_um * zoom)
painter.drawEllipse(pya.QPoint(centre_x, centre_y), 7, 7)

font = pya.QFont("Sans", 9)
painter.setFont(font)
painter.drawText(margin, margin + 14, title)
bar_x = margin + pixels_wide + 14
bar_top = margin + title_height
for step in range(pixels_high):
    painter.fillRect(bar_x, bar_top + step, 16, 1, colour(1.0 - step / max(1, pixels_high - 1)))
painter.drawText(bar_x + 20, bar_top + 10, f"{top_drop * 1e3:.2f} mV")
painter.drawText(bar_x + 20, bar_top + 24, f"{100 * top_drop / supply_v:.2f}% of {supply_v:g} V")
painter.drawText(bar_x + 20, bar_top + pixels_high // 2 + 5, f"{top_drop * 5e2:.2f} mV")
painter.drawText(bar_x + 20, bar_top + pixels_high, "0 mV")
painter.end()

if not picture.save(png, "PNG"):
    raise RuntimeError("cannot write " + png)
