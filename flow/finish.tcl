read_db $::env(INPUT_DB)
source flow/platform.tcl

set output_db $::env(OUTPUT_DB)
set output_netlist $::env(OUTPUT_NETLIST)
set output_gds $::env(OUTPUT_GDS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $output_db] [file dirname $output_netlist] [file dirname $output_gds]

set db [ord::get_db]
set block [ord::get_db_block]
set top [$block getName]

# filler
# plain fillers only: the decap cells draw M1 inside the cell, and put in after detailed routing they can break
# spacing to the router's M1 patches at the pins
set fillers {}
foreach flavor $vt_flavors {
  set tag [dict get {RVT R LVT L SLVT SL} $flavor]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 50 "$violations placement violations after filling"
}
global_connect

# supply layers
# the platform gives M8 and M9 no resistance, and a drop analysis of this database stops without it (PSM-0021);
# these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# names
source flow/net_names.tcl

write_db $output_db

# netlist without the physical-only cells
set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $output_netlist

# layout
# the GDS is streamed by the platform's .lyt, which holds its layer map. KLayout looks for the LEFs named there
# relative to the DEF and drops the DEF's vias with only a warning when it misses one, so a copy beside the GDS
# names every LEF by its full path
set def_file [file rootname $output_gds].def
write_def $def_file

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavor {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
foreach macro $macros {
  lappend lef_files $platform_dir/lef/$macro.lef
}
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef $lef_files {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology] != 1} {
  utl::error FLW 51 "the platform's KLayout technology names no LEF file"
}
set technology_file [file dirname $output_gds]/klayout.lyt
set handle [open $technology_file w]
puts -nonewline $handle $technology
close $handle

# the macros have no layout in the platform and stay empty cells, which the merge allows for fake*
set stream_log $report_dir/stream.log
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$top -rd in_def=$def_file -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$output_gds -rd tech_file=$technology_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log

# a via or layer that KLayout cannot resolve is only a warning, and its shapes are left out of the GDS
set handle [open $stream_log]
foreach line [split [read $handle] \n] {
  if {[regexp {^(Warning|ERROR|\[ERROR\])} $line] && ![string match {Warning: DEF UNITS does not match*} $line]} {
    utl::error FLW 52 "stream: $line"
  }
}
close $handle

# stream check
# the GDS is read back and must hold one top cell, the database's instances master for master, the kit's layout
# in every standard cell and none in the macros, shapes on every cut layer from V1 to V8, and each port's shape on
# its metal's pin datatype with its label
set expected_file $report_dir/gds_expected.txt
set handle [open $expected_file w]
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts $handle "master $master $count"
}
proc in_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [expr {double($value) / $dbu}]]
  }
  return $corners
}

puts $handle "die [in_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $handle "macro [in_microns [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle "port [string map {\\ {}} [$bterm getName]] [[$box getTechLayer] getName]"
    }
  }
}
close $handle

set check_script $report_dir/gds_check.py
set handle [open $check_script w]
puts $handle {import collections
import pya

layers = {'M1': 19, 'M2': 20, **{f'M{n}': 10 * n for n in range(3, 10)}}
cuts = {'V1': 21, **{f'V{n}': 10 * n + 5 for n in range(2, 9)}}
pin_datatype, label_datatype = 251, 2

masters, ports = {}, []
for line in open(expected_file):
    kind, *fields = line.split()
    if kind == 'master':
        masters[fields[0]] = int(fields[1])
    elif kind == 'port':
        ports.append(fields)
    elif kind not in ('die', 'macro'):
        raise SystemExit(f'unparsed line in {expected_file}: {line}')

layout = pya.Layout()
layout.read(gds_file)
problems = []
report = open(report_file, 'w')
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    problems.append(f'top cells {tops}, not {top_name}')
top = layout.cell(top_name)

placed = collections.Counter()
for instance in top.each_inst():
    placed[layout.cell(instance.cell_index).name] += instance.cell_inst.size()
for master, count in sorted(masters.items()):
    cell = layout.cell(master)
    found = placed.get(master, 0)
    if found != count:
        problems.append(f'{master}: {found} instances in the GDS, {count} in the database')
    if cell is None:
        continue
    if master.startswith('fake'):
        print(f'{master}: {found} instances, black box (empty cell)', file=report)
        if not cell.is_empty():
            problems.append(f'{master} has layout')
    elif cell.is_empty():
        problems.append(f'{master} is empty')
placed_vias = sum(count for name, count in placed.items() if name.startswith('VIA'))
print(f'{sum(masters.values())} instances of {len(masters)} masters, {placed_vias} placed vias', file=report)

for name, number in cuts.items():
    shapes = top.begin_shapes_rec(layout.layer(number, 0))
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name == top_name or cell.name.startswith('VIA')])
    count = sum(1 for _ in shapes.each())
    print(f'{name} ({number}/0): {count} cuts outside the cells', file=report)
    if count == 0:
        problems.append(f'no {name} cut outside the cells')

labels = collections.defaultdict(list)
for name, number in layers.items():
    for datatype in (pin_datatype, label_datatype):
        for shape in top.shapes(layout.layer(number, datatype)).each():
            if shape.is_text():
                labels[(shape.text_string, name)].append(shape.text.trans.disp)
pins = {name: pya.Region(top.shapes(layout.layer(number, pin_datatype))) for name, number in layers.items()}
missing = []
for port, layer in ports:
    marks = pya.Region([pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1) for point in labels.get((port, layer), [])])
    if pins[layer].interacting(marks).is_empty():
        missing.append(f'{port} on {layer}')
print(f'{len(ports) - len(missing)} of {len(ports)} port shapes on their pin datatype {pin_datatype} with their label', file=report)
problems += [f'port {each} lacks its pin shape or label' for each in missing[:20]]

for problem in problems:
    print(f'FAIL {problem}', file=report)
report.close()
if problems:
    raise SystemExit(f'{len(problems)} problems in {gds_file}, listed in {report_file}')}
close $handle
exec klayout -zz -rd gds_file=$output_gds -rd expected_file=$expected_file -rd top_name=$top \
  -rd report_file=$report_dir/gds.txt -r $check_script >& $report_dir/gds_check.log

# layout picture
# signal wiring on M2 to M7 over the macro outlines, read from the DEF without its supply nets, at a size that can
# be kept with the documents
set picture_script $report_dir/layout_picture.py
set handle [open $picture_script w]
puts $handle {import pya

colors = {20: 0x3060ff, 30: 0x30c0ff, 40: 0x30c030, 50: 0xc0c030, 60: 0xff6030, 70: 0xd040d0}
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
top.clear_insts()
frames = {'die': layout.layer(1000, 0), 'macro': layout.layer(1001, 0)}
for line in open(expected_file):
    kind, *fields = line.split()
    if kind in frames:
        top.shapes(frames[kind]).insert(pya.DBox(*map(float, fields)))
view = pya.LayoutView()
for key, value in [('background-color', '#000000'), ('grid-visible', 'false'), ('inst-visible', 'false'), ('text-visible', 'false')]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for source, color, pattern in [('1000/0', 0xffffff, 1), ('1001/0', 0x404040, 0)] + [(f'{number}/0', color, 0) for number, color in colors.items()]:
    properties = pya.LayerPropertiesNode()
    properties.source = f'{source}@1'
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 800)}
close $handle
exec klayout -zz -rd def_file=$def_file -rd technology_file=$technology_file -rd expected_file=$expected_file \
  -rd top_name=$top -rd png_file=$report_dir/layout.png -r $picture_script >& $report_dir/layout_picture.log
