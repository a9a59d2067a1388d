import struct
import zlib

import klayout.db as kdb
import klayout.lay as klay


def describe(path, text):
    """Adds a PNG Description chunk after the header."""
    with open(path, "rb") as image:
        data = image.read()
    body = b"Description\0" + text.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


class Picture:
    """Boxes, regions and text on named styles, drawn in database units."""

    def __init__(self, dbu_per_micron):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / dbu_per_micron
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = kdb.TextGenerator.default_generator()
        self.cap = self.font.text("H", self.layout.dbu, 1.0).bbox().height()

    def style(self, name, fill, frame=None, dither=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((name, index, fill, fill if frame is None else frame, dither, width))
        return index

    def layer(self, name):
        for style in self.styles:
            if style[0] == name:
                return style[1]
        raise KeyError(f"image_render: no style {name}")

    def box(self, name, x0, y0, x1, y1):
        self.top.shapes(self.layer(name)).insert(kdb.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def region(self, name, region):
        self.top.shapes(self.layer(name)).insert(region)

    def glyphs(self, string, height):
        return self.font.text(string, self.layout.dbu, height / self.cap)

    def text(self, name, string, x, y, height, rotate=False, align="centre"):
        """Text as polygons of the given capital height, so that it scales with the layout."""
        glyphs = self.glyphs(string, height)
        box = glyphs.bbox()
        if align == "left":
            dx = -box.left
        else:
            dx = -box.center().x
        shift = kdb.Trans(dx, -box.center().y)
        turn = kdb.Trans(kdb.Trans.R90) if rotate else kdb.Trans()
        self.top.shapes(self.layer(name)).insert(glyphs.transformed(kdb.Trans(x, y) * turn * shift))
        return box.width(), box.height()

    def fitted(self, name, lines, box, largest):
        """Text centred in a box, on its lines or on one, turned where that gives
        larger text, at most largest high. Flat text wins unless turned text is
        a fifth larger."""
        best = None
        for arrangement in (lines, [" ".join(lines)]):
            widths = [self.glyphs(line, self.cap).bbox().width() / self.cap for line in arrangement]
            rows = 1.6 * len(arrangement) - 0.6
            for rotate in (False, True):
                across, along = (box.height(), box.width()) if rotate else (box.width(), box.height())
                height = min(largest, 0.85 * across / max(widths), 0.8 * along / rows)
                score = height / 1.2 if rotate else height
                if best is None or score > best[0]:
                    best = (score, height, arrangement, rotate)
        _, height, arrangement, rotate = best
        height = int(height)
        rows = 1.6 * len(arrangement) - 0.6
        for index, line in enumerate(arrangement):
            offset = int((rows / 2 - 0.5 - 1.6 * index) * height)
            if rotate:
                self.text(name, line, box.center().x - offset, box.center().y, height, rotate=True)
            else:
                self.text(name, line, box.center().x, box.center().y + offset, height)
        return height

    def legend(self, entries, x, y, height, right):
        """Swatch and text per entry, left to right from (x, y), wrapped at right. Returns the lowest y."""
        left = x
        gap = height
        for name, kind, label in entries:
            width = self.glyphs(label, height).bbox().width()
            if x > left and x + 3 * height + width > right:
                x = left
                y -= 2 * height
            if kind == "line":
                self.box(name, x, y - height // 6, x + 2 * height, y + height // 6)
            else:
                self.box(name, x, y - height // 2, x + 2 * height, y + height // 2)
            self.text("text", label, x + 2 * height + gap // 2, y, height, align="left")
            x += 2 * height + gap // 2 + width + 2 * gap
        return y - height

    def save(self, path, box, width, description):
        """Renders the styles in order, the last on top, into a PNG of the given width."""
        view = klay.LayoutView()
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("drawing-workers", "1")
        view.clear_layers()
        for name, layer, fill, frame, dither, line_width in self.styles:
            info = self.layout.get_info(layer)
            props = klay.LayerPropertiesNode()
            props.name = name
            props.source = f"{info.layer}/{info.datatype}@{index + 1}"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = dither
            props.width = line_width
            view.insert_layer(view.end_layers(), props)
        target = kdb.DBox(box.left * self.layout.dbu, box.bottom * self.layout.dbu,
                          box.right * self.layout.dbu, box.top * self.layout.dbu)
        height = int(round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 1, 3, 0, target, False)
        describe(path, description)
        return width, height
