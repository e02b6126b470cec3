"""Doubled spacing of the clock trunks on the routed layout."""

import os
import sys
from collections import defaultdict

import odb
import openroad
from openroad import Design, Tech

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
BIN_MICRONS = 10.0
SHOWN = 10
# Neighbours are sought out to this many times the rule's spacing, so that
# the report gives the margin of a layout that passes.
SEARCH = 2
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class CheckError(Exception):
    pass


class Session:
    def __init__(self):
        # The design keeps no reference to its technology object, so we hold
        # it here; once collected, the next Tcl call crashes.
        self.tech = Tech()
        self.design = Design(self.tech)

    def tcl(self, script):
        # A Tcl error raised through evalTclString ends the process with a
        # crash, so each call catches it in Tcl and hands the message back.
        result = self.design.evalTclString(
            "if {[catch {%s} message]} {set message \"ERROR $message\"} else {set message \"OK $message\"}" % script)
        status, _, text = result.partition(" ")
        if status != "OK":
            raise CheckError(f"{script.split()[0]} failed: {text}")
        return text


class Segment:
    """A straight piece of a trunk wire on the trunk rule."""

    def __init__(self, net, layer, start, end, box):
        self.net = net
        self.layer = layer
        self.start = start
        self.end = end
        self.box = box
        self.horizontal = start[1] == end[1]
        self.length = abs(end[0] - start[0]) + abs(end[1] - start[1])


# Wires of the DEF's regular nets
def net_statements(path):
    """Each net of the NETS section as its list of words."""
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        else:
            raise CheckError(f"{path} has no NETS section")
        words = []
        for line in stream:
            if line.startswith("END NETS"):
                if words:
                    raise CheckError(f"{path}: the net {words[1]} has no end")
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                if words[0] != "-" or len(words) < 3:
                    raise CheckError(f"{path}: cannot read the net statement '{' '.join(words[:8])}'")
                yield words
                words = []
    raise CheckError(f"{path} ends inside its NETS section")


def point_words(words, index, last):
    """A point '( x y [ext] )' at index: the point, its extension or None, and the index of ')'."""
    if words[index + 3] == ")":
        close = index + 3
    elif index + 4 < len(words) and words[index + 4] == ")":
        close = index + 4
    else:
        raise ValueError("no closing parenthesis")
    x_word, y_word = words[index + 1], words[index + 2]
    if "*" in (x_word, y_word) and last is None:
        raise ValueError("a '*' with no point before it")
    x = last[0] if x_word == "*" else int(x_word)
    y = last[1] if y_word == "*" else int(y_word)
    extension = int(words[index + 3]) if close == index + 4 else None
    return (x, y), extension, close


def wire_box(start, end, width, start_extension, end_extension):
    half = width // 2
    if start_extension is None:
        start_extension = half
    if end_extension is None:
        end_extension = half
    if start[0] != end[0] and start[1] != end[1]:
        raise ValueError(f"a diagonal wire from {start} to {end}")
    if (end[0], end[1]) < (start[0], start[1]):
        start, end = end, start
        start_extension, end_extension = end_extension, start_extension
    if start[1] == end[1]:
        return (start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half)
    return (start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension)


class NetReader:
    """Pieces of the regular nets' wires on the trunk layers."""

    def __init__(self, layout):
        self.layout = layout

    def read(self, words, index, rule, net, shapes, segments):
        """Wiring from words[index] (its first keyword) up to the next option; returns the index after it."""
        layout = self.layout
        trunk = net in layout.trunk_names and rule == layout.rule_name
        layer = None
        last = None
        last_extension = None
        virtual = False
        after_via = False
        width = 0
        taper = False
        while index < len(words):
            word = words[index]
            if word in WIRING or word == "NEW":
                if index + 1 >= len(words) or words[index + 1] not in layout.layer_widths:
                    raise ValueError(f"no routing layer after {word}")
                layer = words[index + 1]
                width = layout.rule_widths.get(rule, {}).get(layer, layout.layer_widths[layer])
                taper = False
                last = None
                last_extension = None
                virtual = False
                after_via = False
                index += 2
                continue
            if word in (";", "+"):
                return index
            if layer is None:
                raise ValueError(f"'{word}' before any layer")
            if word == "TAPER":
                taper = True
                width = layout.layer_widths[layer]
            elif word == "TAPERRULE":
                taper = True
                taper_rule = words[index + 1]
                if taper_rule not in layout.rule_widths:
                    raise ValueError(f"no rule {taper_rule}")
                width = layout.rule_widths[taper_rule].get(layer, layout.layer_widths[layer])
                index += 1
            elif word == "MASK":
                index += 1
            elif word == "VIRTUAL":
                virtual = True
            elif word == "(":
                point, extension, index = point_words(words, index, last)
                if last is not None and not virtual:
                    box = wire_box(last, point, width, last_extension, extension)
                    if layer in layout.trunk_layers:
                        shapes.append((layer, box, net, "wire"))
                        if trunk and not taper and point != last:
                            segments.append(Segment(net, layer, last, point, box))
                last = point
                last_extension = extension
                virtual = False
                after_via = False
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError("a RECT without its point or corners")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                if layer in layout.trunk_layers:
                    box = (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2), last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
                    shapes.append((layer, box, net, "patch"))
                index += 6
            elif word == "STYLE":
                raise ValueError("a STYLE wire, which this check does not draw")
            elif after_via and word in ORIENTS:
                after_via = False
            elif last is not None:
                bottom, top, pads = layout.via(word)
                for pad_layer, (x1, y1, x2, y2) in pads:
                    shapes.append((pad_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), net, f"via {word}"))
                if layer not in (bottom, top):
                    raise ValueError(f"the via {word} at {last} is off {layer}")
                layer = top if layer == bottom else bottom
                if layer not in layout.layer_widths:
                    raise ValueError(f"the via {word} leads to {layer}, which is no routing layer")
                if taper:
                    width = layout.layer_widths[layer]
                else:
                    width = layout.rule_widths.get(rule, {}).get(layer, layout.layer_widths[layer])
                last_extension = None
                after_via = True
            else:
                raise ValueError(f"'{word}' before any point")
            index += 1
        return index

    def statement(self, words, shapes, segments):
        """A net's rule, and its pieces added to shapes and segments."""
        net = words[1]
        rule = None
        if "NONDEFAULTRULE" in words:
            position = words.index("NONDEFAULTRULE")
            if words[position - 1] != "+" or position + 1 >= len(words):
                raise CheckError(f"cannot read the rule of {net}")
            rule = words[position + 1]
        index = 2
        routed = False
        while index < len(words):
            word = words[index]
            if word != "+":
                index += 1
                continue
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword in WIRING:
                try:
                    index = self.read(words, index + 1, rule, net, shapes, segments)
                except (ValueError, IndexError) as problem:
                    raise CheckError(f"cannot read the wire of {net}: {problem}") from None
                routed = True
            elif keyword in ("SHIELDNET", "SUBNET", "VPIN"):
                raise CheckError(f"{net} has a {keyword}, which this check does not read")
            else:
                index += 2
        return rule, routed


class Layout:
    def __init__(self, session, def_path):
        self.session = session
        self.def_path = def_path
        tcl = session.tcl
        tcl(f"source {{{os.path.join(FLOW_DIR, 'helpers.tcl')}}}")
        tcl("read_physical_views")
        tcl(f"read_def {{{def_path}}}")
        tcl("read_timing_views")
        self.block = openroad.get_db_block()
        self.tech = openroad.get_db_tech()
        self.units = self.tech.getDbUnitsPerMicron()

        self.rule_name = tcl("set ::clock_trunk_rule")
        self.reach = self.dbu(float(tcl("set ::clock_trunk_access_reach")))
        self.stub = self.dbu(float(tcl("set ::clock_trunk_stub")))
        routing = [layer for layer in self.tech.getLayers() if layer.getType() == "ROUTING"]
        names = [layer.getName() for layer in routing]
        low = tcl("set ::clock_trunk_low")
        high = tcl("set ::clock_trunk_high")
        if low not in names or high not in names or names.index(high) < names.index(low):
            raise CheckError(f"no trunk layers {low} to {high} in the technology")
        self.trunk_layers = names[names.index(low):names.index(high) + 1]
        self.layer_widths = {layer.getName(): layer.getWidth() for layer in routing}
        self.default_spacing = {layer.getName(): layer.getSpacing() for layer in routing}

        # Rule widths and the trunk rule's spacing
        self.rule_widths = {}
        for rule in self.block.getNonDefaultRules():
            widths = {}
            for layer in routing:
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is not None:
                    widths[layer.getName()] = layer_rule.getWidth()
            self.rule_widths[rule.getName()] = widths
        rule = self.block.findNonDefaultRule(self.rule_name)
        if rule is None:
            raise CheckError(f"the DEF has no rule {self.rule_name}")
        self.spacing = {}
        for layer in routing:
            if layer.getName() not in self.trunk_layers:
                continue
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is None:
                raise CheckError(f"{self.rule_name} says nothing of {layer.getName()}")
            if layer_rule.getSpacing() <= 0:
                raise CheckError(f"{self.rule_name} keeps no spacing on {layer.getName()}")
            self.spacing[layer.getName()] = layer_rule.getSpacing()

        self.trunk_names = [name for name in tcl("join [clock_trunks] \\n").split("\n") if name]
        if not self.trunk_names:
            raise CheckError("no clock net drives a tree cell")
        self.trunk_names = set(self.trunk_names)
        self.vias = {}

    def dbu(self, microns):
        return round(microns * self.units)

    def um(self, dbu):
        return dbu / self.units

    def via(self, name):
        """A via's bottom and top layers, and its metal on the trunk layers around its origin."""
        if name not in self.vias:
            via = self.tech.findVia(name) or self.block.findVia(name)
            if via is None:
                raise ValueError(f"no via {name} in the technology or the DEF")
            pads = []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in self.trunk_layers:
                    pads.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            self.vias[name] = (via.getBottomLayer().getName(), via.getTopLayer().getName(), pads)
        return self.vias[name]

    def regular_wires(self):
        """Pieces of every regular net on the trunk layers, the trunks' rule segments, and each trunk's rule."""
        reader = NetReader(self)
        shapes = []
        segments = []
        rules = {}
        for words in net_statements(self.def_path):
            rule, routed = reader.statement(words, shapes, segments)
            if words[1] in self.trunk_names:
                rules[words[1]] = (rule, routed)
        return shapes, segments, rules

    def special_wires(self):
        """Supply straps and their vias on the trunk layers."""
        shapes = []
        for net in self.block.getNets():
            if not net.isSpecial():
                continue
            name = net.getName()
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        layer = box.getTechLayer().getName()
                        if layer in self.trunk_layers:
                            shapes.append((layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name,
                                           box.getWireShapeType().lower()))
                        continue
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    for pad in via.getBoxes():
                        layer = pad.getTechLayer()
                        if layer is not None and layer.getName() in self.trunk_layers:
                            shapes.append((layer.getName(), (x + pad.xMin(), y + pad.yMin(), x + pad.xMax(), y + pad.yMax()),
                                           name, f"via {via.getName()}"))
        return shapes

    def cell_shapes(self):
        """Pins and obstructions of the placed cells and macros on the trunk layers."""
        by_master = {}
        shapes = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            master_name = master.getName()
            if master_name not in by_master:
                found = []
                for mterm in master.getMTerms():
                    for mpin in mterm.getMPins():
                        for box in mpin.getGeometry():
                            layer = box.getTechLayer()
                            if layer is not None and layer.getName() in self.trunk_layers:
                                found.append((layer.getName(), box, mterm.getName()))
                for box in master.getObstructions():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in self.trunk_layers:
                        found.append((layer.getName(), box, None))
                by_master[master_name] = found
            if not by_master[master_name]:
                continue
            transform = inst.getTransform()
            for layer, box, pin in by_master[master_name]:
                corners = []
                for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
                    point = odb.Point(x, y)
                    transform.apply(point)
                    corners.append((point.x(), point.y()))
                placed = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                          max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
                if pin is None:
                    shapes.append((layer, placed, f"obstruction of {inst.getName()}", "obstruction"))
                    continue
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm is not None else None
                owner = net.getName() if net is not None else f"{inst.getName()}/{pin}"
                shapes.append((layer, placed, owner, f"pin {inst.getName()}/{pin}"))
        return shapes

    def port_shapes(self):
        shapes = []
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            owner = net.getName() if net is not None else bterm.getName()
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in self.trunk_layers:
                        shapes.append((layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                                       owner, f"port {bterm.getName()}"))
        return shapes

    def pin_boxes(self, name):
        """The pins of a trunk net, for the reach of its access ways."""
        net = self.block.findNet(name)
        boxes = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return boxes


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return max(dx, dy)


def bins_of(box, margin, size):
    for bx in range((box[0] - margin) // size, (box[2] + margin) // size + 1):
        for by in range((box[1] - margin) // size, (box[3] + margin) // size + 1):
            yield bx, by


def close_neighbours(layout, segments, shapes):
    """Shapes of other nets beside a segment within the search reach: (segment, gap, run, shape)."""
    size = layout.dbu(BIN_MICRONS)
    bins = defaultdict(list)
    for number, segment in enumerate(segments):
        margin = SEARCH * layout.spacing[segment.layer]
        for key in bins_of(segment.box, margin, size):
            bins[(segment.layer, *key)].append(number)

    found = {}
    for shape in shapes:
        layer, box, owner, _ = shape
        candidates = set()
        for key in bins_of(box, 0, size):
            candidates.update(bins.get((layer, *key), ()))
        for number in candidates:
            segment = segments[number]
            if segment.net == owner:
                continue
            sx1, sy1, sx2, sy2 = segment.box
            if segment.horizontal:
                run = (max(sx1, box[0]), min(sx2, box[2]))
                distance = max(box[1] - sy2, sy1 - box[3])
            else:
                run = (max(sy1, box[1]), min(sy2, box[3]))
                distance = max(box[0] - sx2, sx1 - box[2])
            if run[1] <= run[0] or distance >= SEARCH * layout.spacing[layer]:
                continue
            key = (number, id(shape))
            if key not in found:
                found[key] = (number, max(distance, 0), run, shape)
    return list(found.values())


def run_box(segment, run):
    x1, y1, x2, y2 = segment.box
    if segment.horizontal:
        return (run[0], y1, run[1], y2)
    return (x1, run[0], x2, run[1])


def merged_length(runs):
    total = 0
    end = None
    for low, high in sorted(runs):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def describe(layout, segment, distance, run, shape):
    um = layout.um
    _, box, owner, kind = shape
    return (f"{segment.net} {segment.layer} ({um(segment.start[0]):.2f} {um(segment.start[1]):.2f}) to "
            f"({um(segment.end[0]):.2f} {um(segment.end[1]):.2f}): {um(distance):.3f} um from {owner} {kind} "
            f"at ({um(box[0]):.2f} {um(box[1]):.2f}) over {um(run[1] - run[0]):.2f} um")


def main():
    def_path = os.environ.get("TRUNK_SPACING_DEF", "")
    if not def_path or not os.path.isfile(def_path) or not os.access(def_path, os.R_OK):
        raise CheckError("TRUNK_SPACING_DEF must name a readable DEF")
    layout = Layout(Session(), def_path)
    um = layout.um

    print(f"trunk spacing of {def_path}")
    print(f"rule {layout.rule_name}: " + ", ".join(
        f"{layer} {um(layout.spacing[layer]):.3f} um apart (default {um(layout.default_spacing[layer]):.3f})"
        for layer in layout.trunk_layers))

    shapes, segments, rules = layout.regular_wires()
    shapes += layout.special_wires() + layout.cell_shapes() + layout.port_shapes()
    problems = []
    missing = sorted(layout.trunk_names - set(rules))
    if missing:
        raise CheckError(f"{len(missing)} trunk nets are not in the DEF's nets, {', '.join(missing[:5])}")
    off_rule = sorted(name for name, (rule, _) in rules.items() if rule != layout.rule_name)
    unrouted = sorted(name for name, (_, routed) in rules.items() if not routed)
    if off_rule:
        problems.append(f"{len(off_rule)} trunk nets routed without the rule {layout.rule_name}: {', '.join(off_rule[:5])}")
    if unrouted:
        problems.append(f"{len(unrouted)} trunk nets without wire: {', '.join(unrouted[:5])}")
    if not segments:
        raise CheckError(f"no trunk wire on the rule {layout.rule_name} on {', '.join(layout.trunk_layers)}")

    print(f"trunk nets: {len(layout.trunk_names)}, {len({segment.net for segment in segments})} with wire on the rule")
    print(f"segments on the rule: {len(segments)}, {um(sum(segment.length for segment in segments)):.0f} um; "
          + ", ".join(f"{layer} {sum(1 for segment in segments if segment.layer == layer)}" for layer in layout.trunk_layers))
    print(f"shapes on {layout.trunk_layers[0]} to {layout.trunk_layers[-1]}: {len(shapes)}")

    # Shortfalls, and those that the trunk check's access ways and stubs allow
    pins = {}
    short = defaultdict(list)
    allowed = defaultdict(list)
    nearest = None
    for number, distance, run, shape in close_neighbours(layout, segments, shapes):
        segment = segments[number]
        if nearest is None or (distance, number) < nearest[:2]:
            nearest = (distance, number, run, shape)
        if distance >= layout.spacing[segment.layer]:
            continue
        excused = False
        if distance >= layout.default_spacing[segment.layer]:
            if segment.length <= layout.stub:
                excused = True
            else:
                if segment.net not in pins:
                    pins[segment.net] = layout.pin_boxes(segment.net)
                place = run_box(segment, run)
                excused = any(gap(place, pin) <= layout.reach for pin in pins[segment.net])
        (allowed if excused else short)[number].append((distance, run, shape))

    reach = um(layout.reach)
    stub = um(layout.stub)
    only_allowed = [number for number in allowed if number not in short]
    print(f"allowed at default spacing within {reach:g} um of a pin or as stubs up to {stub:g} um: "
          f"{len(only_allowed)} segments")
    short_length = sum(segments[number].length for number in short)
    short_run = sum(merged_length([run for _, run, _ in short[number]]) for number in short)
    worst = min((distance for found in short.values() for distance, _, _ in found), default=None)
    worst_text = f"{um(worst):.3f} um" if worst is not None else "none"
    print(f"segments short of the rule spacing: {len(short)}, {um(short_length):.1f} um of wire, "
          f"{um(short_run):.1f} um of it beside the neighbour, closest {worst_text}")
    if nearest is None:
        nearest_text = f"none within {SEARCH} times the rule's spacing"
    else:
        distance, number, run, shape = nearest
        nearest_text = f"{um(distance):.3f} um"
        print(f"nearest neighbour: {describe(layout, segments[number], distance, run, shape)}")
    ranked = sorted(short, key=lambda number: (min(distance for distance, _, _ in short[number]), number))
    for number in ranked[:SHOWN]:
        segment = segments[number]
        distance, run, shape = min(short[number], key=lambda found: (found[0], -(found[1][1] - found[1][0])))
        print(f"  {describe(layout, segment, distance, run, shape)}")
    if len(short) > SHOWN:
        print(f"  and {len(short) - SHOWN} more")
    print(f"counts: {len(layout.trunk_names)} trunk nets, {len(segments)} segments, {len(short)} short over "
          f"{um(short_length):.1f} um, closest {worst_text}, {len(only_allowed)} allowed near pins or as stubs, "
          f"nearest neighbour {nearest_text}")

    if short:
        problems.append(f"{len(short)} trunk segments closer to another shape than the rule's spacing")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check_trunk_spacing: {len(problems)} failed")
        return 1
    print("PASS trunk spacing")
    print("check_trunk_spacing: pass")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as problem:
        print(f"ERROR check_trunk_spacing: {problem}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
