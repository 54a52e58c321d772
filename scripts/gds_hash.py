import hashlib
import struct
import sys

TIMESTAMPED = (0x0102, 0x0502)


def layout_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_hash: {path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_hash: {path}: bad record length {length} at byte {offset}")
        if record in TIMESTAMPED:
            digest.update(data[offset:offset + 4] + bytes(length - 4))
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if record == 0x0400:
            break
    if record != 0x0400:
        sys.exit(f"gds_hash: {path}: no ENDLIB record")
    return digest.hexdigest()


for path in sys.argv[1:]:
    print(f"{layout_hash(path)}  {path}")
