import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    'rx_clk': 0x40d040,
    'tx_clk': 0x4090ff,
    'hclk': 0xe040e0,
    'crossing': 0xff3030,
    'test/clock': 0xffb020,
}
OUTLINE = 0xd0d0d0
TEXT = 0xffffff


class ListError(Exception):
    pass


# PLACEMENT LIST
def read_list(path):
    units = None
    die = None
    macros = []
    cells = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            try:
                if words[:1] == ['units'] and len(words) == 2:
                    units = int(words[1])
                elif words[:1] == ['die'] and len(words) == 5:
                    die = db.Box(*map(int, words[1:5]))
                elif words[:1] == ['macro'] and len(words) == 7:
                    macros.append((words[1], db.Box(*map(int, words[2:6])), words[6].replace(',', ' and ')))
                elif words[:1] == ['cell'] and len(words) == 6 and words[1] in COLOURS:
                    cells.append((words[1], db.Box(*map(int, words[2:6]))))
                else:
                    raise ValueError
            except ValueError:
                raise ListError(f'{path}:{number}: unparsed line: {line.strip()}')
    if units is None or die is None or not cells:
        raise ListError(f'{path}: no units, die or cells')
    return units, die, macros, cells


def layer_style(view, layer_index, layout, fill=None, frame=None):
    info = layout.get_info(layer_index)
    style = lay.LayerPropertiesNode()
    style.source = f'{info.layer}/{info.datatype}@1'
    if fill is None:
        style.dither_pattern = 1
    else:
        style.dither_pattern = 0
        style.fill_color = fill
    style.frame_color = frame if frame is not None else fill
    style.width = 1
    view.insert_layer(view.end_layers(), style)


def main():
    parser = argparse.ArgumentParser(description='Picture of the placed cells by clock domain.')
    parser.add_argument('--list', required=True, help='placement list written by domain_picture.tcl')
    parser.add_argument('--png', required=True)
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('--max-bytes', type=int, default=300000)
    args = parser.parse_args()

    try:
        units, die, macros, cells = read_list(args.list)
    except (OSError, ListError) as error:
        print(f'domain picture: FAIL, {error}')
        return 1

    # SHAPES
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('domains')
    category_layers = {category: layout.layer(index + 1, 0) for index, category in enumerate(COLOURS)}
    outline_layer = layout.layer(20, 0)
    text_layer = layout.layer(21, 0)
    for category, box in cells:
        top.shapes(category_layers[category]).insert(box)
    top.shapes(outline_layer).insert(die)

    text_size = round(22 * units)
    for name, box, domains in macros:
        top.shapes(outline_layer).insert(box)
        label = db.Text(f'{name.removesuffix(".u_mem")} ({domains})', db.Trans(box.center().to_v()))
        label.size = round(text_size * 0.8)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # LEGEND
    counts = {category: sum(1 for entry in cells if entry[0] == category) for category in COLOURS}
    key = round(25 * units)
    legend_y = die.top + round(20 * units)
    step = die.width() // len(COLOURS)
    for index, category in enumerate(COLOURS):
        x = die.left + index * step
        top.shapes(category_layers[category]).insert(db.Box(x, legend_y, x + key, legend_y + key))
        label = db.Text(f'{category} ({counts[category]:,})', db.Trans(db.Vector(x + key + key // 2, legend_y + key // 2)))
        label.size = text_size
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    # PICTURE
    view = lay.LayoutView()
    for name, value in [('background-color', '#000000'), ('grid-visible', 'false'), ('text-font', '1'),
                        ('apply-text-trans', 'true'), ('text-lazy-rendering', 'false')]:
        view.set_config(name, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for category, layer_index in category_layers.items():
        layer_style(view, layer_index, layout, fill=COLOURS[category])
    layer_style(view, outline_layer, layout, frame=OUTLINE)
    layer_style(view, text_layer, layout, frame=TEXT)

    margin = 10.0
    area = db.DBox(die.left * layout.dbu - margin, die.bottom * layout.dbu - margin,
                   die.right * layout.dbu + margin, (legend_y + key) * layout.dbu + margin)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, area, False)

    size = os.path.getsize(args.png)
    print(f'Domain picture: {args.png}, {args.width} x {height} px, {size:,} bytes')
    if size > args.max_bytes:
        print(f'domain picture: FAIL, {size:,} bytes is over {args.max_bytes:,}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
