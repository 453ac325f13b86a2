# Congestion of the global route as a picture: the router's congestion report (gcells over
# capacity, darker red for more) over the memories of a placed DEF.
# python3 flow/congestion_picture.py DEF REPORT PNG

import re
import struct
import sys
import zlib

def_file, report_file, image_file = sys.argv[1:4]
sizes = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36),
}
text = open(def_file).read()
die = float(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1)) / 1000.0
side = 1000
scale = side / die
pixels = [[(235, 235, 235)] * side for _ in range(side)]

def paint(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(side, int(y1 * scale) + 1)):
        line = pixels[side - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(side, int(x1 * scale) + 1)):
            line[column] = colour

for master, x, y, orient in re.findall(r"- \S+ (RM_\S+) \+ \w+ \( (\d+) (\d+) \) (\w+)", text):
    width, height = sizes[master]
    paint(int(x) / 1000.0, int(y) / 1000.0, int(x) / 1000.0 + width, int(y) / 1000.0 + height, (90, 90, 160))
for block in open(report_file).read().split("violation type")[1:]:
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    load = re.search(r"capacity:(\d+) usage:(\d+)", block)
    if not box or not load:
        continue
    capacity, usage = int(load.group(1)), int(load.group(2))
    excess = max(0.0, min(1.0, (usage - capacity) / max(capacity, 1)))
    paint(*[float(value) for value in box.groups()], (255, int(200 * (1 - excess)), int(200 * (1 - excess))))

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", side, side, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
print("congestion picture: %s" % image_file)
