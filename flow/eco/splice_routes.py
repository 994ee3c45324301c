#!/usr/bin/env python3
"""Copy the routing of the changed nets from the router's scratch DEF into the edited DEF.

Usage: splice_routes.py EDITED.def ROUTED.def CHANGED_NETS.txt OUT.def

Every other net keeps the wiring of EDITED.def, byte for byte. Each changed net must have the same pins in both
files, and every net of CHANGED_NETS.txt with two pins or more must be routed in ROUTED.def. Vias that the router
defined are added to the VIAS section; a via of the same name with another definition fails.
"""
import re
import sys

ENTRY = re.compile(r"^    - (\S+)(.*?;)\s*$", re.S | re.M)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"splice_routes: no {name} section")
    return match


def entries(body):
    """Entries of a DEF section by name, each the whole text from '- name' to its ';'."""
    found = {}
    lines = body.splitlines(keepends=True)
    current = None
    for line in lines:
        if line.startswith("    - ") or line.startswith("- "):
            current = line.split()[1]
            found[current] = [line]
        elif current is not None:
            found[current].append(line)
    return {name: "".join(text) for name, text in found.items()}


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main(argv):
    if len(argv) != 5:
        raise SystemExit(__doc__)
    edited_text = open(argv[1]).read()
    routed_text = open(argv[2]).read()
    changed = [line.strip() for line in open(argv[3]) if line.strip()]
    if not changed:
        raise SystemExit("splice_routes: no changed nets")

    edited_nets = section(edited_text, "NETS")
    routed_nets = entries(section(routed_text, "NETS").group(2))
    old = entries(edited_nets.group(2))
    failures = []
    for name in changed:
        if name not in old or name not in routed_nets:
            failures.append(f"{name} missing from {'the edited' if name not in old else 'the routed'} DEF")
            continue
        if pins(old[name]) != pins(routed_nets[name]):
            failures.append(f"{name} has other pins in the routed DEF")
            continue
        if len(pins(old[name])) > 1 and "+ ROUTED" not in routed_nets[name]:
            failures.append(f"{name} is not routed")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # nets in the order of the edited DEF, the changed ones replaced
    body = "".join(routed_nets[name] if name in changed else text for name, text in old.items())
    text = edited_text[:edited_nets.start(2)] + body + edited_text[edited_nets.end(2):]

    # vias the router defined
    edited_vias = section(text, "VIAS")
    have = entries(edited_vias.group(2))
    routed_vias = entries(section(routed_text, "VIAS").group(2))
    used = set(re.findall(r"\s(\S+)\s*(?:;|\n)", "".join(routed_nets[name] for name in changed)))
    added = []
    for name, definition in routed_vias.items():
        if name not in used:
            continue
        if name in have:
            if have[name].split() != definition.split():
                print(f"FAIL via {name} is defined otherwise in the two DEFs")
                return 1
            continue
        added.append(definition)
    if added:
        count = int(edited_vias.group(1)) + len(added)
        text = (text[:edited_vias.start()] + f"VIAS {count} ;\n" + edited_vias.group(2) + "".join(added)
                + "END VIAS\n" + text[edited_vias.end():])

    open(argv[4], "w").write(text)
    routed = [name for name in changed if "+ ROUTED" in routed_nets[name]]
    print(f"spliced {len(routed)} routed nets of {len(changed)} changed, {len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
