#!/usr/bin/env python3
"""Splice the changed nets' wiring from a held route into the patched DEF, once all else is proved unmoved."""

import argparse
import re
import sys
from collections import Counter

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
COUNTS = re.compile(r"^(SPECIALNETS|NETS) \d+ ;", re.M)


class SpliceError(Exception):
    pass


class Technology:
    """Routing layers' default widths and the layers that each via joins, from the technology LEF."""

    def __init__(self, lef_paths):
        self.routing = []
        self.width = {}
        self.via_layers = {}
        self.lef_width = {}
        for path in lef_paths:
            text = open(path).read()
            for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                body = match.group(2)
                if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                    self.routing.append(match.group(1))
                    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                    if width:
                        self.lef_width[match.group(1)] = float(width.group(1))
            for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
                self.via_layers[match.group(1)] = [layer for layer in layers if layer in self.routing]

    def set_units(self, units):
        self.width = {layer: int(round(width * units)) for layer, width in self.lef_width.items()}

    def add_def_vias(self, body):
        for entry in entries(body):
            name = entry[1].split()[1]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry[1])
            if layers:
                found = [layers.group(1), layers.group(2)]
            else:
                found = re.findall(r"\+\s*RECT\s+(\S+)", entry[1])
            self.via_layers[name] = sorted({layer for layer in found if layer in self.routing},
                                           key=self.routing.index)

    def other_layer(self, via, layer):
        layers = self.via_layers.get(via)
        if layers is None:
            raise SpliceError("via %s is defined neither in the LEF nor in the DEF" % via)
        if layer not in layers or len(layers) != 2:
            raise SpliceError("via %s does not join %s" % (via, layer))
        return layers[1] if layers[0] == layer else layers[0]


def split_sections(text):
    """Each section's body, and the text with each body cut out, in order."""
    bodies = {}
    frame = []
    position = 0
    for match in re.finditer(r"^(%s)\s+\d+\s*;[^\n]*\n" % "|".join(SECTIONS), text, re.M):
        name = match.group(1)
        if match.start() < position:
            continue
        if name in bodies:
            raise SpliceError("section %s appears twice" % name)
        end = text.find("\nEND %s" % name, match.end() - 1)
        if end < 0:
            raise SpliceError("section %s has no end" % name)
        frame.append(text[position:match.end()])
        frame.append((name,))
        bodies[name] = text[match.end():end + 1]
        position = end + 1
    frame.append(text[position:])
    return bodies, frame


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def entries(body):
    """Entries of a section body as (name, text), text as it stands, one entry from its dash to its ';'."""
    found = []
    name = None
    lines = []
    for line in body.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("- "):
            if name is not None:
                raise SpliceError("entry %s does not end with ';'" % name)
            name = stripped.split()[1]
        elif name is None:
            if stripped:
                raise SpliceError("text outside any entry: %s" % stripped)
            continue
        lines.append(line)
        if stripped.endswith(";"):
            found.append((name, "".join(lines)))
            name = None
            lines = []
    if name is not None:
        raise SpliceError("entry %s does not end with ';'" % name)
    return found


def by_name(listing, what):
    named = {}
    for name, text in listing:
        if name in named:
            raise SpliceError("%s %s appears twice" % (what, name))
        named[name] = text
    return named


def split_net(text):
    """A NETS entry's connections and other statements, and its wiring statements, as tokens."""
    tokens = tokens_of(text)
    if tokens[-1] != ";":
        raise SpliceError("entry does not end with ';': %s" % text[:80])
    tokens = tokens[:-1]
    head = []
    wiring = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            wiring.append(tokens[index + 1:end])
            index = end
        else:
            head.append(tokens[index])
            index += 1
    return head, wiring


def point(tokens, index, last):
    """The point at tokens[index] == '(', with '*' taken from the last point, and its extension."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise SpliceError("bad point %s" % " ".join(tokens[index:close + 1]))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, close + 1


def segment(layer, start, end, width, start_extension, end_extension, mask):
    if start[0] != end[0] and start[1] != end[1]:
        raise SpliceError("diagonal wire on %s from %s to %s" % (layer, start, end))
    half = width // 2
    if start[1] == end[1] and start[0] != end[0]:
        low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
        return ("wire", layer, low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half, mask)
    low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
    return ("wire", layer, start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1], mask)


def regular_shapes(wiring, technology, rules, rule):
    """Shapes of regular wiring: wires with their ends extended by half the width, vias and patches."""
    shapes = []
    for statement in wiring:
        tokens = statement[1:]
        index = 0
        while index < len(tokens):
            if tokens[index] == "NEW":
                index += 1
            layer = tokens[index]
            index += 1
            width_rule = rule
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    width_rule = None
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    width_rule = tokens[index + 1]
                    index += 2
                else:
                    raise SpliceError("wire styles are not taken")
            if width_rule is not None and layer in rules.get(width_rule, {}):
                width = rules[width_rule][layer]
            else:
                width = technology.width[layer]
            last, extension, index = point(tokens, index, (0, 0))
            last_extension = width // 2 if extension is None else extension
            mask = 0
            while index < len(tokens) and tokens[index] != "NEW":
                word = tokens[index]
                if word == "MASK":
                    mask = int(tokens[index + 1])
                    index += 2
                elif word == "(":
                    here, extension, index = point(tokens, index, last)
                    extension = width // 2 if extension is None else extension
                    shapes.append(segment(layer, last, here, width, last_extension, extension, mask))
                    last, last_extension, mask = here, extension, 0
                elif word == "RECT":
                    values = [int(value) for value in tokens[index + 2:index + 6]]
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise SpliceError("bad patch on %s" % layer)
                    shapes.append(("wire", layer, last[0] + values[0], last[1] + values[1],
                                   last[0] + values[2], last[1] + values[3], mask))
                    mask = 0
                    index += 7
                elif word == "VIRTUAL":
                    last, extension, index = point(tokens, index + 1, last)
                    last_extension = width // 2
                else:
                    shapes.append(("via", word, last[0], last[1], mask))
                    layer = technology.other_layer(word, layer)
                    mask = 0
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        raise SpliceError("turned via %s is not taken" % word)
    return shapes


def special_shapes(wiring, technology):
    """Shapes of special wiring: flush-ended wires of their given width, boxes and vias."""
    shapes = []
    for statement in wiring:
        tokens = statement[1:]
        index = 0
        while index < len(tokens):
            if tokens[index] == "NEW":
                index += 1
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            while index < len(tokens) and tokens[index] == "+":
                if tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    raise SpliceError("special wiring with + %s is not taken" % tokens[index + 1])
            last, extension, index = point(tokens, index, (0, 0))
            if extension:
                raise SpliceError("special wire with an extension is not taken")
            mask = 0
            while index < len(tokens) and tokens[index] != "NEW":
                word = tokens[index]
                if word == "MASK":
                    mask = int(tokens[index + 1])
                    index += 2
                elif word == "(":
                    here, extension, index = point(tokens, index, last)
                    if extension:
                        raise SpliceError("special wire with an extension is not taken")
                    shapes.append(segment(layer, last, here, width, 0, 0, mask))
                    last, mask = here, 0
                else:
                    if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                        raise SpliceError("via arrays in held nets are not taken")
                    shapes.append(("via", word, last[0], last[1], mask))
                    layer = technology.other_layer(word, layer)
                    mask = 0
                    index += 1
    return shapes


def special_wiring(text):
    """The wiring statements of a SPECIALNETS entry, as tokens."""
    tokens = tokens_of(text)[:-1]
    wiring = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
            raise SpliceError("special wiring with + %s is not taken" % tokens[index + 1])
        if tokens[index] == "+" and tokens[index + 1] in WIRING + ("SHIELD",):
            end = index + 2
            while end < len(tokens) and (tokens[end] != "+" or tokens[end + 1] in ("SHAPE", "STYLE", "MASK")):
                end += 1
            wiring.append(tokens[index + 1:end])
            index = end
        else:
            index += 1
    return wiring


def nondefault_rules(body):
    rules = {}
    for name, text in entries(body):
        widths = re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)
        rules[name] = {layer: int(width) for layer, width in widths}
    return rules


def net_rule(head):
    for index, token in enumerate(head):
        if token == "NONDEFAULTRULE":
            return head[index + 1]
    return None


def first_difference(old, new, what):
    old_entries = entries(old)
    new_entries = entries(new)
    for (old_name, old_text), (new_name, new_text) in zip(old_entries, new_entries):
        if old_text != new_text:
            return "%s %s differs" % (what, old_name if old_name == new_name else old_name + " / " + new_name)
    if len(old_entries) != len(new_entries):
        return "%s: %d entries, %d before" % (what, len(new_entries), len(old_entries))
    return "%s differs outside its entries" % what


def splice(patched_path, routed_path, list_path, out_path, lef_paths):
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    changed = [line.strip() for line in open(list_path) if line.strip() and not line.startswith("#")]
    if not changed:
        raise SpliceError("%s names no net" % list_path)
    if len(set(changed)) != len(changed):
        raise SpliceError("%s names a net twice" % list_path)

    technology = Technology(lef_paths)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", patched, re.M)
    technology.set_units(int(units.group(1)) if units else 100)
    patched_sections, patched_frame = split_sections(patched)
    routed_sections, routed_frame = split_sections(routed)
    for name in ("NETS", "SPECIALNETS"):
        if name not in patched_sections or name not in routed_sections:
            raise SpliceError("no %s section in both DEFs" % name)
    technology.add_def_vias(patched_sections.get("VIAS", ""))
    rules = nondefault_rules(patched_sections.get("NONDEFAULTRULES", ""))

    # everything outside the nets byte for byte, but for the net counts
    if len(patched_frame) != len(routed_frame):
        raise SpliceError("the routed DEF has other sections than the patched one")
    for old, new in zip(patched_frame, routed_frame):
        if isinstance(old, tuple):
            if old != new:
                raise SpliceError("the routed DEF has its sections in another order")
            if old[0] not in ("NETS", "SPECIALNETS") and patched_sections[old[0]] != routed_sections[old[0]]:
                raise SpliceError(first_difference(patched_sections[old[0]], routed_sections[old[0]], old[0]))
        elif COUNTS.sub("", old) != COUNTS.sub("", new):
            raise SpliceError("the routed DEF differs outside its sections: %s" % new.strip()[:80])

    patched_nets = by_name(entries(patched_sections["NETS"]), "net")
    routed_nets = by_name(entries(routed_sections["NETS"]), "net")
    patched_special = by_name(entries(patched_sections["SPECIALNETS"]), "special net")
    routed_special = by_name(entries(routed_sections["SPECIALNETS"]), "special net")
    for name in changed:
        if name not in patched_nets:
            raise SpliceError("changed net %s is not in the patched DEF" % name)
        if name not in routed_nets:
            raise SpliceError("changed net %s is not in the routed DEF" % name)
        if name in routed_special:
            raise SpliceError("changed net %s is special in the routed DEF" % name)
    missing = [name for name in patched_nets if name not in routed_nets]
    if missing:
        raise SpliceError("%d nets missing from the routed DEF, %s first" % (len(missing), missing[0]))
    extra = [name for name in routed_nets if name not in patched_nets]
    if extra:
        raise SpliceError("%d nets in the routed DEF that the patched one lacks, %s first" % (len(extra), extra[0]))

    # supply nets as they were
    for name, text in patched_special.items():
        if routed_special.get(name) != text:
            raise SpliceError("special net %s differs in the routed DEF" % name)

    # connections of every net, and the held nets' shapes
    changed_set = set(changed)
    held = 0
    held_shapes = 0
    for name, text in patched_nets.items():
        head, wiring = split_net(text)
        routed_head, routed_wiring = split_net(routed_nets[name])
        if routed_head != head:
            raise SpliceError("net %s has other connections in the routed DEF" % name)
        if name in changed_set:
            if not routed_wiring:
                raise SpliceError("changed net %s has no wiring in the routed DEF" % name)
            continue
        if routed_wiring:
            raise SpliceError("held net %s was routed as a net again" % name)
        if name not in routed_special and wiring:
            raise SpliceError("held net %s is missing from the special nets of the routed DEF" % name)
        before = Counter(regular_shapes(wiring, technology, rules, net_rule(head)))
        after = Counter(special_shapes(special_wiring(routed_special.get(name, ";")), technology))
        if before != after:
            lost = sorted((before - after).elements())
            gained = sorted((after - before).elements())
            raise SpliceError("held net %s moved: %d shapes lost (%s), %d gained (%s)" % (
                name, len(lost), lost[0] if lost else "-", len(gained), gained[0] if gained else "-"))
        held += 1
        held_shapes += sum(before.values())
    unknown = [name for name in routed_special if name not in patched_special and name not in patched_nets]
    if unknown:
        raise SpliceError("special net %s of the routed DEF is in neither section of the patched DEF" % unknown[0])

    # the spliced DEF: the patched text with each changed entry taken from the routed DEF
    body = []
    for name, text in entries(patched_sections["NETS"]):
        body.append(routed_nets[name] if name in changed_set else text)
    parts = []
    for part in patched_frame:
        if part == ("NETS",):
            parts.append("".join(body))
        elif isinstance(part, tuple):
            parts.append(patched_sections[part[0]])
        else:
            parts.append(part)
    spliced = "".join(parts)

    # read back: every other entry and section as in the patched DEF
    check_sections, check_frame = split_sections(spliced)
    if check_frame != patched_frame:
        raise SpliceError("the spliced DEF differs from the patched one outside its sections")
    for name, text in patched_sections.items():
        if name != "NETS" and check_sections[name] != text:
            raise SpliceError("section %s of the spliced DEF differs from the patched one" % name)
    check_nets = entries(check_sections["NETS"])
    if [name for name, _ in check_nets] != [name for name, _ in entries(patched_sections["NETS"])]:
        raise SpliceError("the spliced DEF lists other nets than the patched one")
    for name, text in check_nets:
        if text != (routed_nets[name] if name in changed_set else patched_nets[name]):
            raise SpliceError("net %s of the spliced DEF is not the one intended" % name)

    # new wiring by layer, each via counted on the lower of its layers
    wires = Counter()
    vias = Counter()
    for name in changed:
        head, wiring = split_net(routed_nets[name])
        for shape in regular_shapes(wiring, technology, rules, net_rule(head)):
            if shape[0] == "wire":
                wires[shape[1]] += 1
            else:
                vias[technology.via_layers[shape[1]][0]] += 1
    table = [(layer, wires[layer], vias[layer]) for layer in technology.routing if wires[layer] or vias[layer]]
    with open(out_path, "w") as out:
        out.write(spliced)
    return changed, held, held_shapes, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="the patched DEF, as the held route read it")
    parser.add_argument("routed", help="the DEF that the held route wrote")
    parser.add_argument("changed", help="the changed nets, one a line, spelled as in the DEF")
    parser.add_argument("-o", "--output", required=True, help="the spliced DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for widths and vias")
    args = parser.parse_args()
    try:
        changed, held, held_shapes, table = splice(args.patched, args.routed, args.changed, args.output, args.lef)
    except SpliceError as error:
        print("def_splice: %s" % error, file=sys.stderr)
        return 1
    print("def_splice: %d changed nets spliced, %d held nets with %d shapes as they were" % (
        len(changed), held, held_shapes))
    print("%-6s %6s %6s" % ("layer", "wires", "vias"))
    for layer, wire_count, via_count in table:
        print("%-6s %6d %6d" % (layer, wire_count, via_count))
    print("%-6s %6d %6d" % ("all", sum(row[1] for row in table), sum(row[2] for row in table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
