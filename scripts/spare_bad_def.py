#!/usr/bin/env python3
"""Copy a routed DEF with one spare cluster removed and one spare input left floating"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--cluster", required=True, help="cluster number to remove, such as 03")
    parser.add_argument("--floating", required=True, help="spare pin to disconnect, such as spare_00_inv_0/A")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    removed_prefix = f"spare_{args.cluster}_"
    floating_inst, floating_pin = args.floating.split("/")
    floating_ref = f"( {floating_inst} {floating_pin} )"
    with open(args.source) as stream:
        text = stream.read()

    # Drop the cluster's components
    components = re.search(r"COMPONENTS (\d+) ;\n(.*?)\n(END COMPONENTS)", text, re.S)
    if not components:
        raise SystemExit("spare bad DEF: no COMPONENTS section")
    items = components.group(2).split(";\n")
    kept = [item for item in items if not re.match(rf"\s*-\s+{re.escape(removed_prefix)}\S*\s", item)]
    if len(kept) == len(items):
        raise SystemExit(f"spare bad DEF: no cluster {args.cluster}")
    count = int(components.group(1)) - (len(items) - len(kept))
    section = f"COMPONENTS {count} ;\n" + ";\n".join(kept) + "\nEND COMPONENTS"
    text = text[:components.start()] + section + text[components.end():]
    print(f"spare bad DEF: removed {len(items) - len(kept)} cells of cluster {args.cluster}")

    # Drop the cluster's nets and the floating pin's connection
    nets = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if not nets:
        raise SystemExit("spare bad DEF: no NETS section")
    entries = nets.group(2).split(" ;\n")
    kept = []
    floated = False
    for entry in entries:
        if re.match(rf"\s*-\s+{re.escape(removed_prefix)}\S*\s", entry):
            continue
        entry = re.sub(rf"\(\s+{re.escape(removed_prefix)}\S+\s+\S+\s+\)\s*", "", entry)
        if floating_ref in entry:
            entry = entry.replace(floating_ref, "")
            floated = True
        kept.append(entry)
    if not floated:
        raise SystemExit(f"spare bad DEF: {args.floating} is on no net")
    count = int(nets.group(1)) - (len(entries) - len(kept))
    section = f"\nNETS {count} ;\n" + " ;\n".join(kept) + "\nEND NETS"
    text = text[:nets.start()] + section + text[nets.end():]
    print(f"spare bad DEF: left {args.floating} floating")
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
