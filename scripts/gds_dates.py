#!/usr/bin/env python3
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def fail(message):
    print(f"gds_dates FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: gds_dates.py IN.gds OUT.gds")
try:
    data = bytearray(open(sys.argv[1], "rb").read())
except OSError as error:
    fail(str(error))

# each library and structure record carries its modification and access time, 12 two-byte words
position = 0
cleared = 0
while position < len(data):
    if position + 4 > len(data):
        fail(f"{sys.argv[1]}: truncated record at byte {position}")
    length, kind = struct.unpack_from(">HH", data, position)
    if length < 4 or position + length > len(data):
        fail(f"{sys.argv[1]}: bad record length {length} at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            fail(f"{sys.argv[1]}: date record of {length} bytes at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    position += length
    if kind == 0x0400:
        break
if cleared == 0:
    fail(f"{sys.argv[1]}: no library or structure record")

with open(sys.argv[2], "wb") as out:
    out.write(data)
print(f"{sys.argv[2]}: dates cleared in {cleared} records")
