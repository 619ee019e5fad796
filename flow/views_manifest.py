import argparse
import hashlib
import os
import struct
import sys

GDS_DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_without_dates(path):
    """SHA-256 of a GDS file whose library and structure dates are set to zero."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    start = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            sys.exit(f"views_manifest: {path} has a GDS record of {length} bytes at {position}")
        if kind in GDS_DATED_RECORDS:
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
    digest.update(data[start:])
    return digest.hexdigest()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def entry(path):
    name = os.path.basename(path)
    fields = [name, str(os.path.getsize(path)), sha256(path)]
    if name.endswith(".gds"):
        fields += ["gds_without_dates", gds_without_dates(path)]
    return fields


def write(folder, names, output):
    lines = ["# written by flow/views_manifest.py (make views); make views-verify holds a rebuild to it",
             "# file bytes sha256 [form compared where the file is dated, and its sha256]"]
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit(f"views_manifest: MISS {path} is missing")
        lines.append(" ".join(entry(path)))
    with open(output, "w") as text:
        text.write("\n".join(lines) + "\n")


def compare(manifest, folder):
    misses = 0
    checked = 0
    with open(manifest) as text:
        rows = [line.split() for line in text if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit(f"views_manifest: MISS {manifest} lists no file")
    for row in rows:
        if len(row) not in (3, 5):
            sys.exit(f"views_manifest: MISS unreadable line in {manifest}: {' '.join(row)}")
        name = row[0]
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"views_manifest: MISS {name} was not rebuilt")
            misses += 1
            continue
        rebuilt = entry(path)
        checked += 1
        if rebuilt[:3] == row[:3]:
            print(f"views_manifest: {name} equal bit for bit")
        elif len(row) == 5 and rebuilt[3:] == row[3:]:
            print(f"views_manifest: {name} equal as {row[3]} (the whole file differs)")
        else:
            print(f"views_manifest: MISS {name} differs: {' '.join(rebuilt[1:])} against {' '.join(row[1:])}")
            misses += 1
    print(f"views_manifest: {checked - misses} of {len(rows)} files equal")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "compare"))
    parser.add_argument("manifest")
    parser.add_argument("folder")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.folder, arguments.names, arguments.manifest)
    else:
        sys.exit(compare(arguments.manifest, arguments.folder))


if __name__ == "__main__":
    main()
