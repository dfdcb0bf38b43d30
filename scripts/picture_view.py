import pya


# A picture of the die with a legend to its right, drawn in microns.
class Picture:
    def __init__(self, name, dbu, die):
        self.layout = pya.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell(name)
        self.die = die
        self.styles = []

    def layer(self, fill, frame=None, dither=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, dither, width))
        return index

    def insert(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    # LEGEND
    # An entry's square is split across its layers, left to right. Notes follow the entries below a blank row.
    def legend(self, entries, notes, text_layer):
        x0, y0, x1, y1 = self.die
        pitch = 0.05 * (y1 - y0)
        legend_x = x1 + 0.06 * (x1 - x0)
        square = 0.6 * pitch
        for row, (layers, label) in enumerate(entries):
            y = y1 - (row + 1) * pitch
            for index, layer in enumerate(layers):
                self.insert(layer, pya.DBox(legend_x + square * index / len(layers), y,
                                            legend_x + square * (index + 1) / len(layers), y + square))
            self.insert(text_layer, pya.DText(label, legend_x + 1.4 * square, y + square / 2))
        for row, note in enumerate(notes):
            y = y1 - (len(entries) + 1.5 + row) * pitch
            self.insert(text_layer, pya.DText(note, legend_x, y + square / 2))

    # PICTURE
    # The view is kept to the end of the run: some runs that dropped it on return ended with SIGTERM at exit.
    def save(self, path, width, legend_share):
        x0, y0, x1, y1 = self.die
        self.view = view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        for index, fill, frame, dither, line_width in self.styles:
            node = pya.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        extent = pya.DBox(x0 - 2, y0 - 2, x1 + legend_share * (x1 - x0), y1 + 2)
        view.zoom_box(extent)
        view.save_image(path, width, int(width * extent.height() / extent.width()))
