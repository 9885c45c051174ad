import struct
import zlib


# RGB canvas for the report pictures, without an imaging library: y runs down, colours are (r, g, b), and an alpha
# below 1 blends the colour over what is already drawn
class Canvas:
    def __init__(self, width, height, background=(255, 255, 255)):
        if width < 1 or height < 1:
            raise ValueError(f"canvas of {width} by {height} pixels")
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * (width * height))

    def put(self, x, y, colour, alpha=1.0):
        if x < 0 or y < 0 or x >= self.width or y >= self.height:
            return
        index = 3 * (y * self.width + x)
        if alpha >= 1.0:
            self.pixels[index:index + 3] = bytes(colour)
            return
        for channel in range(3):
            old = self.pixels[index + channel]
            self.pixels[index + channel] = int(old + (colour[channel] - old) * alpha + 0.5)

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        """Fill the pixels from (x0, y0) up to but not including (x1, y1)."""
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x0 >= x1 or y0 >= y1:
            return
        if alpha >= 1.0:
            span = bytes(colour) * (x1 - x0)
            for y in range(y0, y1):
                start = 3 * (y * self.width + x0)
                self.pixels[start:start + len(span)] = span
            return
        for y in range(y0, y1):
            for x in range(x0, x1):
                self.put(x, y, colour, alpha)

    def outline(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour, width=1, alpha=1.0):
        """Straight line between pixel centres, as a run of square dots of the given width."""
        x0, y0, x1, y1 = int(round(x0)), int(round(y0)), int(round(x1)), int(round(y1))
        low = -(width // 2)
        high = low + width
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        step_x = 1 if x0 < x1 else -1
        step_y = 1 if y0 < y1 else -1
        error = dx + dy
        x, y = x0, y0
        while True:
            if width == 1:
                self.put(x, y, colour, alpha)
            elif alpha >= 1.0:
                self.fill(x + low, y + low, x + high, y + high, colour)
            else:
                # a wide blended line would darken where its dots overlap, so only the leading edge is blended
                for offset in range(low, high):
                    if dx >= -dy:
                        self.put(x, y + offset, colour, alpha)
                    else:
                        self.put(x + offset, y, colour, alpha)
            if x == x1 and y == y1:
                break
            double = 2 * error
            if double >= dy:
                error += dy
                x += step_x
            if double <= dx:
                error += dx
                y += step_y

    def square(self, x, y, size, colour):
        x, y = int(round(x)), int(round(y))
        low = -(size // 2)
        self.fill(x + low, y + low, x + low + size, y + low + size, colour)

    def ring(self, x, y, radius, colour, width=1):
        x, y = int(round(x)), int(round(y))
        outer = (radius + 0.5) ** 2
        inner = max(0.0, radius + 0.5 - width) ** 2
        for dy in range(-radius - 1, radius + 2):
            for dx in range(-radius - 1, radius + 2):
                distance = dx * dx + dy * dy
                if inner <= distance <= outer:
                    self.put(x + dx, y + dy, colour)

    def cross(self, x, y, size, colour, width=1):
        self.line(x - size, y - size, x + size, y + size, colour, width)
        self.line(x - size, y + size, x + size, y - size, colour, width)

    def save(self, path, software):
        """Write the canvas as an 8-bit RGB PNG, with the generating script named in a Software text chunk."""
        stride = 3 * self.width
        raw = bytearray()
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(_chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(_chunk(b"tEXt", b"Software\x00" + software.encode("latin-1")))
            out.write(_chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            out.write(_chunk(b"IEND", b""))


class Frame:
    """Maps layout coordinates in um onto a canvas of a given width, with a margin in pixels."""

    def __init__(self, x0, y0, x1, y1, width, margin=4):
        if x1 <= x0 or y1 <= y0:
            raise ValueError(f"empty area ({x0}, {y0}) to ({x1}, {y1})")
        self.x0, self.y1 = x0, y1
        self.margin = margin
        self.scale = (width - 2 * margin) / (x1 - x0)
        self.width = width
        self.height = int(round((y1 - y0) * self.scale)) + 2 * margin

    def x(self, value):
        return self.margin + (value - self.x0) * self.scale

    def y(self, value):
        return self.margin + (self.y1 - value) * self.scale

    def box(self, x0, y0, x1, y1):
        """Pixel bounds of a box in um, at least one pixel each way."""
        px0, px1 = int(round(self.x(x0))), int(round(self.x(x1)))
        py0, py1 = int(round(self.y(y1))), int(round(self.y(y0)))
        return px0, py0, max(px1, px0 + 1), max(py1, py0 + 1)


def _chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
