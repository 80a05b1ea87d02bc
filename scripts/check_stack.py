#!/usr/bin/env python3
################################################################################
# check_stack.py : GDS shapes above M7 or off the kit's layers
################################################################################
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

REQUIRED_REMOVED = ("M8", "M9", "V7", "V8")
LAYER_ORDER = ["M1", "V0", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6",
               "V6", "M7", "V7", "M8", "V8", "M9", "V9"]


def fail(message):
    print(f"check_stack: FAIL  {message}")
    sys.exit(1)


# ==============================================================================
# Layer maps
# ==============================================================================

def read_layer_map(lyt_path):
    """GDS layer number of each base layer name in the LEF/DEF map of a .lyt."""
    if not os.path.isfile(lyt_path):
        fail(f"{lyt_path} not found")
    try:
        root = ElementTree.parse(lyt_path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{lyt_path} is not readable XML ({error})")
    texts = [node.text or "" for node in root.iter("layer-map")]
    entries = []
    for text in texts:
        entries += re.findall(r"'\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        fail(f"no layer map in {lyt_path}")
    numbers = {}
    for name, layer, _datatype in entries:
        base = name.split(".")[0]
        numbers.setdefault(base, set()).add(int(layer))
    return numbers


def read_layer_table(lyp_path):
    """Name of each GDS layer and datatype in the layer properties of a .lyp."""
    if not os.path.isfile(lyp_path):
        fail(f"{lyp_path} not found")
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{lyp_path} is not readable XML ({error})")
    table = {}
    for entry in root.iter("properties"):
        source = entry.find("source")
        if source is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source.text or "")
        if not match:
            fail(f"layer source '{source.text}' of {lyp_path} not understood")
        name = " ".join((entry.findtext("name") or "").split())
        table[(int(match.group(1)), int(match.group(2)))] = name
    if not table:
        fail(f"no layer in {lyp_path}")
    return table


# ==============================================================================
# Shape counts
# ==============================================================================

def flat_counts(layout):
    """Shapes per GDS layer and datatype, counted once for every placement of a cell."""
    placements = {}
    for index in layout.each_top_cell():
        placements[index] = 1
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

    flat = {}
    cells = {}
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.layer < 0 or info.datatype < 0:
            fail(f"layer '{info}' has no GDS layer and datatype")
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(info_index).size()
            if shapes == 0:
                continue
            flat[key] = flat.get(key, 0) + shapes * placements.get(cell.cell_index(), 0)
            cells.setdefault(key, set()).add(cell.name)
    return flat, cells


def main():
    parser = argparse.ArgumentParser(description="Fails on any GDS shape on the layers removed above M7"
                                                 " or on a layer outside the kit's layer table.")
    parser.add_argument("gds")
    parser.add_argument("--platform", default="build/platform", help="trimmed platform copy")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"), help="installed platform")
    parser.add_argument("--report", help="report file (default build/checks/stack/NAME.txt)")
    arguments = parser.parse_args()

    start = time.time()
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"klayout module not found in {sys.executable} ({error})")

    # ==========================================================================
    # Removed layers
    # ==========================================================================
    kit_map = read_layer_map(os.path.join(arguments.kit, "KLayout", "asap7.lyt"))
    copy_map = read_layer_map(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
    removed = {name: numbers for name, numbers in kit_map.items() if name not in copy_map}
    for name in REQUIRED_REMOVED:
        if name not in kit_map:
            fail(f"the kit's asap7.lyt maps no {name}")
        if name not in removed:
            fail(f"the platform copy still maps {name}")
    removed_numbers = {number: name for name, numbers in removed.items() for number in numbers}
    kept_numbers = {number: name for name, numbers in copy_map.items() for number in numbers}

    # ==========================================================================
    # Layer table
    # ==========================================================================
    # Hold the GDS to the platform copy's KLayout/asap7.lyp, the kit's layer
    # table: it names every layer of the kit's cell GDS and the die area
    # 235/0, where the .lyt map names only the LEF/DEF layers.  The copy's
    # table has no layer above M7.
    table_path = os.path.join(arguments.platform, "KLayout", "asap7.lyp")
    table = read_layer_table(table_path)

    # ==========================================================================
    # Layout
    # ==========================================================================
    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} not found")
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} not readable ({str(error).splitlines()[0]})")
    if layout.cells() == 0:
        fail(f"{arguments.gds} holds no cell")

    flat_pairs, cells_pairs = flat_counts(layout)
    flat = {}
    cells = {}
    for (number, _datatype), count in flat_pairs.items():
        flat[number] = flat.get(number, 0) + count
    for (number, _datatype), names in cells_pairs.items():
        cells.setdefault(number, set()).update(names)
    metal_shapes = sum(count for number, count in flat.items() if number in kept_numbers
                       and re.fullmatch(r"M\d", kept_numbers[number]))
    foreign = sorted(pair for pair in cells_pairs if pair not in table)
    if metal_shapes == 0:
        fail(f"{arguments.gds} has no shape on M1 to M7")

    # ==========================================================================
    # Report
    # ==========================================================================
    by_name = {}
    for number, count in flat.items():
        name = kept_numbers.get(number) or removed_numbers.get(number) or f"gds {number}"
        by_name[name] = by_name.get(name, 0) + count
    numbers_of = {name: sorted(numbers) for name, numbers in kit_map.items()}

    rows = []
    for name in LAYER_ORDER:
        if name not in kit_map:
            continue
        state = "removed" if name in removed else "kept"
        rows.append((name, "/".join(str(n) for n in numbers_of[name]), state, by_name.get(name, 0)))
    for name in sorted(set(removed) - set(LAYER_ORDER)):
        rows.append((name, "/".join(str(n) for n in numbers_of[name]), "removed", by_name.get(name, 0)))

    offending = [(name, count) for name, _gds, state, count in rows if state == "removed" and count > 0]
    offending_cells = sorted({cell for number in removed_numbers for cell in cells.get(number, ())})

    report_path = arguments.report or os.path.join(
        "build", "checks", "stack", os.path.splitext(os.path.basename(arguments.gds))[0] + ".txt")
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write(f"GDS       {os.path.abspath(arguments.gds)}\n")
        report.write(f"Top cells {', '.join(layout.cell(i).name for i in layout.each_top_cell())[:200]}\n")
        report.write(f"Cells     {layout.cells()}\n\n")
        report.write(f"{'Layer':<8}{'GDS':<10}{'Stack':<10}{'Shapes (flat)':>14}\n")
        for name, gds, state, count in rows:
            report.write(f"{name:<8}{gds:<10}{state:<10}{count:>14}\n")
        unmapped = {name: count for name, count in by_name.items() if name.startswith("gds ")}
        for name, count in sorted(unmapped.items(), key=lambda item: int(item[0].split()[1])):
            report.write(f"{name:<8}{'':<10}{'unmapped':<10}{count:>14}\n")
        if offending_cells:
            report.write(f"\nCells with shapes above M7: {' '.join(offending_cells[:50])}\n")
        report.write(f"\nLayer table {os.path.abspath(table_path)}\n")
        report.write(f"{'GDS':<10}{'Table name':<30}{'Shapes (flat)':>14}  Cells\n")
        for pair in sorted(cells_pairs):
            name = table.get(pair, "NOT IN TABLE") or "unnamed"
            cell_names = sorted(cells_pairs[pair])
            listed = " ".join(cell_names[:5]) + (f" and {len(cell_names) - 5} more" if len(cell_names) > 5 else "")
            gds = f"{pair[0]}/{pair[1]}"
            report.write(f"{gds:<10}{name:<30}{flat_pairs[pair]:>14}  {listed}\n")

    seconds = time.time() - start
    metals = " ".join(f"{name}={count}" for name, _gds, state, count in rows
                      if state == "kept" and name.startswith("M"))
    problems = []
    if offending:
        shapes = ", ".join(f"{count} shape{'s' if count != 1 else ''} on {name}" for name, count in offending)
        cell_count = f"{len(offending_cells)} cell" + ("s" if len(offending_cells) != 1 else "")
        problems.append(f"{shapes} in {cell_count}")
    if foreign:
        layers = ", ".join(f"{flat_pairs[pair]} shape{'s' if flat_pairs[pair] != 1 else ''} on {pair[0]}/{pair[1]}"
                           for pair in foreign)
        problems.append(f"{layers}, outside the layer table {table_path}")
    if problems:
        fail(f"{os.path.basename(arguments.gds)}: {'; '.join(problems)} (report {report_path}, {seconds:.1f} s)")
    print(f"check_stack: PASS  no shape above M7 and none off the layer table in {os.path.basename(arguments.gds)},"
          f" {metals} (report {report_path}, {seconds:.1f} s)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
