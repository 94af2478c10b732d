#!/usr/bin/env python3
"""Writes spares.csv and reconnect.csv, the release 1.4 mapping onto revision B's spare groups.

Nets are those of revision B's routed netlist, which make rebuilds byte for byte. A spare's SDFHx1 has QN only,
so every register is followed by an inverter of its own group, and a hop of more than 15 um is driven by a
BUFx2. A flop or gate output goes no further than 30 um.
"""

import sys

rows = []
reconnects = []


def spare(instance, cell, signal, connections):
    rows.append((instance, cell, signal, connections))


def flop(group):
    return 'spare_%s_sdfhx1_0/QN' % group


# write enables, data and reset of the configuration unit, tapped where they are driven (122 to 145, 90 to 98);
# the CONTROL address (an AND5 with seven loads) goes through 008's buffer, and camera 3's write (an inverter)
# takes one pin 20 um away
ADDRESS = '_016408_'
CAMERA = {0: '_016369_', 1: '_016375_', 2: '_016378_'}
WRITE_3_N = '_042008_'
DATA = 'net81009'                # write_data[1] and not rst
RESET_N = {'009': 'net77899', '010': 'net77899', '011': '_027488_', '015': 'net77894'}
LOAD = {0: '_027438_', 1: '_027439_', 2: 'net82818', 3: '_027441_'}                   # load of camera c and not rst
HOLD_N = {0: '_016355_', 1: '_049630_', 2: '_016358_', 3: '_016361_'}                # not (hold of camera c and not rst)
CAMERA_BIT_0, CAMERA_BIT_1 = 'net80129', 'net80130'                                   # beat_camera

# the spare groups stand on a 28 um lattice and an x1 output reaches 80 ps of slew at about 25 um, so a signal
# goes one lattice step only through its group's buffer, or in steps of 16 to 20 um between the few groups that
# lie so close (009 and 010, 011, 014 and 015, 021, 019 and 020); a spare flop of another region moves to the
# configuration leaf within 20 um whose arrival is nearest to its own, since the direct equivalence proof was
# undecided on these registers under another root gate's enable
SHADOW = {0: '009', 1: '010', 2: '015', 3: '011'}
ACTIVE = {0: '021', 1: '019', 2: '014', 3: '020'}
CONFIG_LEAF = {'009': 'clknet_leaf_54__014393_', '010': 'clknet_leaf_54__014393_',
               '014': 'clknet_leaf_58__014393_', '021': 'clknet_leaf_58__014393_'}


def clock(group):
    return ' CLK=%s' % CONFIG_LEAF[group] if group in CONFIG_LEAF else ''


# write enables: cameras 0 to 2 are decoded in 009 and 010 from the buffered address; camera 2's and camera 3's
# enables go on to 011, and camera 2's from there to 015
spare('spare_008_bufx2_0', 'BUFx2', 'CONTROL write address', 'A=%s Y=eco2_address' % ADDRESS)
decode = {0: '009', 1: '010', 2: '009'}
for camera in (0, 1, 2):
    gate = 'spare_%s_nand2x1_%d' % (decode[camera], 1 if camera == 2 else 0)
    spare(gate, 'NAND2x1', 'u_config.shadow_stats_off[%d] write (inverted)' % camera,
          'A=%s B=eco2_address Y=eco2_shadow_write_n_%d' % (CAMERA[camera], camera))
spare('spare_009_invx1_0', 'INVx1', 'u_config.shadow_stats_off[0] write', 'A=eco2_shadow_write_n_0 Y=eco2_shadow_write_0')
spare('spare_010_invx1_0', 'INVx1', 'u_config.shadow_stats_off[1] write', 'A=eco2_shadow_write_n_1 Y=eco2_shadow_write_1')
spare('spare_011_invx1_0', 'INVx1', 'u_config.shadow_stats_off[2] write', 'A=eco2_shadow_write_n_2 Y=eco2_shadow_write_2')
spare('spare_010_invx1_2', 'INVx1', 'u_config.shadow_stats_off[3] write', 'A=%s Y=eco2_shadow_write_3' % WRITE_3_N)

for camera, group in SHADOW.items():
    name = 'u_config.shadow_stats_off[%d]' % camera
    write = 'eco2_shadow_write_%d' % camera
    spare('spare_%s_nor2x1_0' % group, 'NOR2x1', '%s hold' % name,
          'A=%s B=%s Y=eco2_shadow_hold_%d' % (write, flop(group), camera))
    spare('spare_%s_ao22x1_0' % group, 'AO22x1', '%s next state' % name,
          'A1=%s A2=%s B1=eco2_shadow_hold_%d B2=%s Y=eco2_shadow_next_%d'
          % (write, DATA, camera, RESET_N[group], camera))
    spare('spare_%s_sdfhx1_0' % group, 'SDFHx1', name, 'D=eco2_shadow_next_%d%s' % (camera, clock(group)))
    spare('spare_%s_invx1_1' % group, 'INVx1', '%s (true)' % name,
          'A=%s Y=eco2_shadow_%d' % (flop(group), camera))

# shadow bits to their active copies: cameras 0 and 1 through their buffers, camera 2 beside it, camera 3 in
# three short steps over 015 and 021
spare('spare_009_bufx2_0', 'BUFx2', 'u_config.shadow_stats_off[0] (true)', 'A=eco2_shadow_0 Y=eco2_shadow_far_0')
spare('spare_010_bufx2_0', 'BUFx2', 'u_config.shadow_stats_off[1] (true)', 'A=eco2_shadow_1 Y=eco2_shadow_far_1')
spare('spare_015_invx1_0', 'INVx1', 'u_config.shadow_stats_off[3] (inverted)', 'A=eco2_shadow_3 Y=eco2_shadow_3_n')
spare('spare_021_invx1_0', 'INVx1', 'u_config.shadow_stats_off[3] (true)', 'A=eco2_shadow_3_n Y=eco2_shadow_near_3')
shadow_value = {0: 'eco2_shadow_far_0', 1: 'eco2_shadow_far_1', 2: 'eco2_shadow_2', 3: 'eco2_shadow_near_3'}

for camera, group in ACTIVE.items():
    name = 'u_config.frame_stats_off[%d]' % camera
    spare('spare_%s_nor2x1_0' % group, 'NOR2x1', '%s hold' % name,
          'A=%s B=%s Y=eco2_frame_hold_%d' % (flop(group), HOLD_N[camera], camera))
    spare('spare_%s_ao22x1_0' % group, 'AO22x1', '%s next state' % name,
          'A1=%s A2=%s B1=eco2_frame_hold_%d B2=eco2_frame_hold_%d Y=eco2_frame_next_%d'
          % (shadow_value[camera], LOAD[camera], camera, camera, camera))
    spare('spare_%s_sdfhx1_0' % group, 'SDFHx1', name, 'D=eco2_frame_next_%d%s' % (camera, clock(group)))
    spare('spare_%s_invx1_1' % group, 'INVx1', '%s (true)' % name,
          'A=%s Y=eco2_frame_%d' % (flop(group), camera))

# the active bit of the beat's camera at stage 2: cameras 1 and 3 in 019, cameras 0 and 2 in 014, the last
# choice in 015, and on to stage 3 in 005 through 014's buffer
spare('spare_019_invx1_0', 'INVx1', 'beat_camera[1] (inverted)', 'A=%s Y=eco2_camera_n_1_east' % CAMERA_BIT_1)
spare('spare_019_ao22x1_1', 'AO22x1', 'frame_stats_off[beat_camera] of cameras 1 and 3',
      'A1=%s A2=eco2_frame_3 B1=eco2_camera_n_1_east B2=eco2_frame_1 Y=eco2_frame_select_13' % CAMERA_BIT_1)
spare('spare_019_bufx2_0', 'BUFx2', 'frame_stats_off[beat_camera] of cameras 1 and 3',
      'A=eco2_frame_select_13 Y=eco2_frame_select_13_far')
spare('spare_014_invx1_0', 'INVx1', 'beat_camera[1] (inverted)', 'A=%s Y=eco2_camera_n_1' % CAMERA_BIT_1)
spare('spare_014_ao22x1_1', 'AO22x1', 'frame_stats_off[beat_camera] of cameras 0 and 2',
      'A1=%s A2=eco2_frame_2 B1=eco2_camera_n_1 B2=eco2_frame_0 Y=eco2_frame_select_02' % CAMERA_BIT_1)
spare('spare_015_invx1_2', 'INVx1', 'beat_camera[0] (inverted)', 'A=%s Y=eco2_camera_n_0' % CAMERA_BIT_0)
spare('spare_015_ao22x1_1', 'AO22x1', 'frame_stats_off[beat_camera]',
      'A1=%s A2=eco2_frame_select_13_far B1=eco2_camera_n_0 B2=eco2_frame_select_02 Y=eco2_frame_select'
      % CAMERA_BIT_0)
spare('spare_014_bufx2_0', 'BUFx2', 'frame_stats_off[beat_camera]', 'A=eco2_frame_select Y=eco2_stats_off_next_3')

# the bit beside the side band (correction root gate) and the statistics pipeline (statistics root gate); each
# stage is a hop of at most 28 um, and 000 reaches 028 over 004, 003, 012 and 023
CHAIN = [('005', 'stats_off[3]'), ('001', 'stats_off[4]'), ('061', 'stats_off[5]'), ('058', 'stats_off[6]'),
         ('057', 'stats_off[7]'), ('064', 'stats_off[8]'), ('000', 'stats_off[9]'), ('028', 'stats_off[10]'),
         ('039', 'stats_off[11]'), ('048', 'stats_off[12]'), ('045', 'u_stats.beat_stats_off[0]'),
         ('041', 'u_stats.beat_stats_off[1]'), ('031', 'u_stats.beat_stats_off[2]'),
         ('032', 'u_stats.beat_stats_off[3]'), ('036', 'u_stats.beat_stats_off[4]'),
         ('037', 'u_stats.beat_stats_off[5]'), ('066', 'u_stats.beat_stats_off[6]'),
         ('046', 'u_stats.beat_stats_off[7]')]
SHORT_HOP = {'005', '001', '031', '036', '066'}   # the next stage lies within 20 um
REPEATERS = {'000': ['004', '003', '012', '023']}

data = 'eco2_stats_off_next_3'
for index, (group, name) in enumerate(CHAIN):
    spare('spare_%s_sdfhx1_0' % group, 'SDFHx1', name, 'D=%s' % data)
    value = 'eco2_%s' % name.replace('u_stats.', '').replace('[', '_').replace(']', '')
    spare('spare_%s_invx1_1' % group, 'INVx1', '%s (true)' % name, 'A=%s Y=%s' % (flop(group), value))
    if group in SHORT_HOP:
        data = value
        continue
    driven = value + '_driven'
    spare('spare_%s_bufx2_0' % group, 'BUFx2', '%s (true)' % name, 'A=%s Y=%s' % (value, driven))
    for step, repeater in enumerate(REPEATERS.get(group, [])):
        far = '%s_%d' % (value, step + 1)
        spare('spare_%s_bufx2_0' % repeater, 'BUFx2', '%s (true)' % name, 'A=%s Y=%s' % (driven, far))
        driven = far
    data = driven
row_off = data

# stream-out: stream_off is clocked from the gate of the other stream registers (row_start), so it needs no hold
# multiplexer; a block record of a frame with the switch off takes no part in the write and drop logic
spare('spare_042_sdfhx1_0', 'SDFHx1', 'u_stats.stream_off', 'D=%s CLK=clknet_0__014870_ SI=eco2_scan_042' % row_off)

# that gate's clock comes after the leaf that the flop left, so the scan link into it goes through an AO22 for hold
spare('spare_042_ao22x1_0', 'AO22x1', 'scan link into spare_042_sdfhx1_0',
      'A1=_004833_ A2=_004833_ B1=_004833_ B2=_004833_ Y=eco2_scan_042')
spare('spare_042_ao22x1_1', 'AO22x1', 'u_stats.capture_first && !suppress',
      'A1=_031314_ A2=%s B1=_031314_ B2=net78045 Y=eco2_capture_counted' % flop('042'))
spare('spare_042_invx1_1', 'INVx1', '!(u_stats.capture_first && !suppress)',
      'A=eco2_capture_counted Y=eco2_capture_counted_n')
spare('spare_042_invx1_2', 'INVx1', 'u_stats.capture_first && !suppress',
      'A=eco2_capture_counted_n Y=eco2_capture_counted_driven')
spare('spare_042_nor2x1_1', 'NOR2x1', 'u_stats.row_lost && !row_off', 'A=_018845_ B=%s Y=eco2_row_lost' % row_off)
spare('spare_042_invx1_0', 'INVx1', '!(u_stats.row_lost && !row_off)', 'A=eco2_row_lost Y=eco2_row_lost_n')

# pins of the routed netlist that move: the written and dropped starts of a record, and the lost-row count
for pin in ('_064855_/A', '_064803_/B1', '_064867_/A2'):
    reconnects.append((pin, '_031314_', 'eco2_capture_counted_driven'))
for pin in ('_064813_/CI', 'remap98575/A'):
    reconnects.append((pin, '_018845_', 'eco2_row_lost_n'))

# 009's scan successor lies 21 um away, which with the new loads on QN is over the slew limit: the link goes
# through two of 009's gates
spare('spare_009_nor2x1_1', 'NOR2x1', 'scan link of spare_009_sdfhx1_0 (inverted)',
      'A=%s B=%s Y=eco2_scan_009_n' % (flop('009'), flop('009')))
spare('spare_009_invx1_2', 'INVx1', 'scan link of spare_009_sdfhx1_0', 'A=eco2_scan_009_n Y=eco2_scan_009')
reconnects.append(('u_search.row_product[5]$_DFF_P_/SI', flop('009'), 'eco2_scan_009'))

# record_dropped took the drop of a start from the room term; with a suppressed start it must take it from the
# written term, which already holds the room, so the term's third input repeats its first
reconnects.append(('_074201_/A3', '_031310_', '_031494_'))

with open(sys.argv[1], 'w') as handle:
    handle.write('# generated by eco/eco2/mapping.py; do not edit\n')
    handle.write('instance,cell,signal,connections\n')
    for row in rows:
        handle.write(','.join(row) + '\n')
with open(sys.argv[2], 'w') as handle:
    handle.write('# generated by eco/eco2/mapping.py; do not edit\n')
    handle.write('pin,from,to\n')
    for row in reconnects:
        handle.write(','.join(row) + '\n')
