#!/usr/bin/env python3
"""Pack a variant's views into a release folder with a manifest.

Usage: release.py VIEWS_DIR RELEASE_DIR HEADER FILE...
"""
import hashlib
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.split("\n\n")[1])
    source, target, header, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    missing = [name for name in names if not os.path.isfile(os.path.join(source, name))
               or os.path.getsize(os.path.join(source, name)) == 0]
    if missing:
        sys.exit(f"release: missing or empty in {source}: {' '.join(missing)}")
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)

    rows = []
    for name in sorted(names):
        shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
        checksum = sha256(os.path.join(target, name))
        if checksum != sha256(os.path.join(source, name)):
            sys.exit(f"release: {name} changed while it was copied")
        rows.append((name, os.path.getsize(os.path.join(target, name)), checksum))

    width = max(len(name) for name, _, _ in rows)
    with open(os.path.join(target, "MANIFEST"), "w") as out:
        out.write(f"# {header}\n")
        out.write(f"# {'name':<{width - 2}} {'bytes':>12} sha256\n")
        for name, size, checksum in rows:
            out.write(f"{name:<{width}} {size:>12} {checksum}\n")
    print(f"release: {len(rows)} files, {sum(size for _, size, _ in rows) / 1e6:.1f} MB in {target}")


if __name__ == "__main__":
    main()
