import hashlib
import json
import os
import sys

SKIP_DIRS = {".git", "build"}


def source_files(root):
    for folder, dirs, files in os.walk(root):
        dirs[:] = sorted(d for d in dirs if d not in SKIP_DIRS and not os.path.islink(os.path.join(folder, d)))
        for name in sorted(files):
            path = os.path.join(folder, name)
            if os.path.isfile(path) and not os.path.islink(path):
                yield os.path.relpath(path, root)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# A file whose content equals the one recorded for it gets the recorded date back, so that make redoes only what a
# change of content touches. A new or changed file keeps its date and is recorded with it.
def main():
    if len(sys.argv) not in (2, 3):
        print("usage: content_dates.py RECORD [ROOT]", file=sys.stderr)
        return 2
    record_path = sys.argv[1]
    root = sys.argv[2] if len(sys.argv) == 3 else "."
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    restored = 0
    updated = {}
    for path in source_files(root):
        full = os.path.join(root, path)
        content = digest(full)
        seen = record.get(path)
        if seen and seen[0] == content:
            if os.stat(full).st_mtime_ns != seen[1]:
                os.utime(full, ns=(seen[1], seen[1]))
                restored += 1
            updated[path] = seen
        else:
            updated[path] = [content, os.stat(full).st_mtime_ns]

    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)
    temporary = record_path + ".new"
    with open(temporary, "w") as handle:
        json.dump(updated, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    print(f"content dates: {len(updated)} files, {restored} given back their date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
