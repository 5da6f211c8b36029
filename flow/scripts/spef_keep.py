#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list.

Used by the ECO stage: the nets that an ECO changed keep the placement
estimates, and every other net takes the sign-off extraction read from the
copy. A name in the list is an OpenDB net name; both it and the SPEF's names are
compared with their escapes taken off (OpenDB keeps some, such as in
"u_history/write_mask\\[208\\]", and SPEF escapes others). A listed
name that the SPEF doesn't hold is counted, not an error, since new nets
have no extraction yet.

    spef_keep.py IN.spef OUT.spef DROP_LIST
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_keep.py IN.spef OUT.spef DROP_LIST")
    src, dst, drop_list = sys.argv[1:]
    with open(drop_list) as f:
        drop = {unescape(line.strip()) for line in f if line.strip()}
    names = {}
    kept = dropped = 0
    found = set()
    section = None
    skipping = False
    with open(src) as fin, open(dst, "w") as fout:
        for line in fin:
            if line.startswith("*NAME_MAP"):
                section = "map"
                fout.write(line)
                continue
            if section == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = "body"
                elif line.strip():
                    key, _, value = line.strip().partition(" ")
                    names[key] = unescape(value)
                    fout.write(line)
                    continue
                else:
                    fout.write(line)
                    continue
            if line.startswith("*D_NET"):
                section = "body"
                token = line.split()[1]
                name = names.get(token, unescape(token))
                skipping = name in drop
                if skipping:
                    dropped += 1
                    found.add(name)
                else:
                    kept += 1
            if not skipping:
                fout.write(line)
            elif line.startswith("*END"):
                skipping = False
    if section != "body":
        sys.exit(f"spef_keep.py: no nets read from {src}")
    print(f"spef_keep.py: {kept} nets kept, {dropped} dropped, "
          f"{len(drop - found)} listed nets not in {src}")


if __name__ == "__main__":
    main()
