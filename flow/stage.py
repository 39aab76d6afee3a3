#!/usr/bin/env python3
# =============================================================================
# stage.py : rerun a build stage only when its inputs' content changes
# =============================================================================
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update(" ".join(command).encode())
    for path in sorted(set(paths)):
        h.update(path.encode())
        with open(path, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    # stage.py STAMP OUTPUT -i IN... -- CMD...
    args = sys.argv[1:]
    split = args.index("--")
    stamp, output = args[0], args[1]
    inputs = [a for a in args[3:split]] if args[2] == "-i" else []
    command = args[split + 1:]

    missing = [p for p in inputs if not os.path.isfile(p)]
    if missing:
        sys.exit(f"stage: missing input {missing[0]}")

    key = digest(inputs, command)
    if os.path.exists(output) and os.path.exists(stamp):
        with open(stamp) as f:
            if f.read().strip() == key:
                print(f"stage: {output} is up to date")
                return

    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    if not os.path.exists(output):
        sys.exit(f"stage: {output} was not written")
    with open(stamp, "w") as f:
        f.write(key + "\n")


if __name__ == "__main__":
    main()
