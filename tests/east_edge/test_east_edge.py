import os
import re
import subprocess

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), '..', '..', 'scripts', 'east_edge.tcl')
KINDS = 'wire|via|special wire|special via|cell|fill'
ROW = re.compile(rf'^(\S+)\s+({KINDS})\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+([\d.]+)\s+(.+)$', re.M)

# Die 20 x 10 um, so the 0.1 um strip starts at x = 19.900 um. Pins a and b are M4 rectangles 0.084 um long on the
# east edge, pin c is 0.050 um long. Net a ends its M4 wire exactly at the strip and reaches its pin by a via inside
# the pin, net b keeps 0.009 um away with its wide M3 wire.
TEMPLATE = '''VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edge ;
UNITS DISTANCE MICRONS 1000 ;
{die}
VIAS 2 ;
    - PIN45 + RECT M4 ( -30 -12 ) ( 30 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -12 -12 ) ( 12 12 ) ;
    - BAR12 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3  ;
END VIAS
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M1 WIDTH 18 SPACING 18 + LAYER M2 WIDTH 18 SPACING 18 + LAYER M3 WIDTH 54 SPACING 54
      + LAYER M4 WIDTH 24 SPACING 24 + LAYER M5 WIDTH 32 SPACING 32 + LAYER M6 WIDTH 32 SPACING 32
      + LAYER M7 WIDTH 40 SPACING 40 + LAYER M8 WIDTH 40 SPACING 40 {ndr_m9}
    ;
END NONDEFAULTRULES
COMPONENTS {component_count} ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 19000 1080 ) FS ;
{components}
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 5004 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 6012 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -25 -12 ) ( 25 12 )
        + FIXED ( 19975 7020 ) N ;
END PINS
{fills}
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 19900 1350 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 10000 1350 ) BAR12 {special} ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M4 ( 19000 5004 ) ( 19888 * )
      NEW M4 ( 19958 5004 ) PIN45
      NEW M2 ( 19000 3000 ) ( 19891 * ) {net_a} ;
    - b ( PIN b ) + USE SIGNAL + NONDEFAULTRULE WIDE
      + ROUTED M3 TAPER ( 19891 6000 ) ( * 6500 )
      NEW M3 ( 19873 8000 ) ( * 9000 ) {net_b} ;
    - c ( PIN c ) + USE SIGNAL
      + ROUTED M4 ( 19000 7020 ) ( 19800 * ) {net_c} ;
END NETS
END DESIGN
'''
FIELDS = {'die': 'DIEAREA ( 0 0 ) ( 20000 10000 ) ;', 'ndr_m9': '+ LAYER M9 WIDTH 40 SPACING 40', 'components': '',
          'fills': '', 'special': '', 'net_a': '', 'net_b': '', 'net_c': ''}
STUB_B = 'NEW M4 ( 19800 6012 ) ( 19958 * )'


def run(tmp_path, text=None, reach=None, flow_home=None, **fields):
    """Exit code, verdict line and table rows {(layer, kind): (shapes, nearest um)} of one check run. A text of
    None writes the template, and a text of False writes no DEF."""
    values = dict(FIELDS, **fields)
    values['component_count'] = 1 + values['components'].count(' - ')
    path = tmp_path / 'edge.def'
    if text is not False:
        path.write_text(TEMPLATE.format(**values) if text is None else text)
    report = tmp_path / 'east_edge.txt'
    environment = dict(os.environ, EAST_EDGE_DEF=str(path), EAST_EDGE_REPORT=str(report), EAST_EDGE_WITHIN='0.1')
    environment.pop('EAST_EDGE_STUB_REACH', None)
    if reach is not None:
        environment['EAST_EDGE_STUB_REACH'] = reach
    if flow_home is not None:
        environment['FLOW_HOME'] = flow_home
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit', SCRIPT], env=environment,
                            capture_output=True, text=True, timeout=120)
    output = report.read_text() if report.exists() else ''
    verdicts = [line for line in output.splitlines() if line.startswith('east_edge: ') and ' edge at x = ' not in line]
    assert len(verdicts) == 1, output + result.stdout[-2000:]
    rows = {(row[0], row[1]): (int(row[2]), float(row[4])) for row in ROW.findall(output)}
    return result.returncode, verdicts[0], rows


# CLEAN BLOCK
def test_clean_block_passes(tmp_path):
    code, verdict, rows = run(tmp_path)
    assert code == 0 and rows == {}, verdict
    assert verdict == 'east_edge: within 0.1 um of the east edge only 3 pin shapes, 1 vias inside them: PASS'


# ONE FAULT EACH
CELL_E = '    - fill_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 19700 8000 ) E ;'


@pytest.mark.parametrize('fields, layer, kind, nearest', [
    ({'net_a': 'NEW M3 ( 19950 4000 ) ( * 5004 )'}, 'M3', 'wire', 0.041),
    ({'net_a': 'NEW M2 ( 19000 2000 ) ( 19895 * )'}, 'M2', 'wire', 0.096),
    ({'net_a': 'NEW M2 ( 19000 2500 ) ( 19891 * 30 )'}, 'M2', 'wire', 0.079),
    ({'net_b': 'NEW M4 ( 19958 6012 ) RECT ( -70 -12 -50 12 )'}, 'M4', 'wire', 0.092),
    ({'net_b': 'NEW M3 ( 19880 8000 ) ( * 9000 )'}, 'M3', 'wire', 0.093),
    ({'net_b': 'NEW M4 ( 19958 5004 ) PIN45'}, 'V4', 'via', 0.030),
    ({'special': 'NEW M2 18 + SHAPE FOLLOWPIN ( 1000 1890 ) ( 19910 1890 )'}, 'M2', 'special wire', 0.090),
    ({'special': 'NEW M2 0 + SHAPE FOLLOWPIN ( 19870 1890 ) BAR12'}, 'V1', 'special via', 0.085),
    ({'components': CELL_E}, 'outline', 'cell', 0.030),
    ({'components': CELL_E}, 'M1', 'cell', 0.021),
    ({'fills': 'FILLS 1 ;\n    - LAYER M6 RECT ( 19950 100 ) ( 19990 200 ) ;\nEND FILLS'}, 'M6', 'fill', 0.010),
])
def test_fault_fails(tmp_path, fields, layer, kind, nearest):
    code, verdict, rows = run(tmp_path, **fields)
    assert code == 1 and verdict.endswith(': FAIL'), verdict
    assert rows[(layer, kind)][1] == pytest.approx(nearest, abs=0.0005), rows


def test_cells_in_every_orientation(tmp_path):
    """A filler in each orientation, its outline reaching 0.001 um further into the strip from one to the next."""
    orients = ['N', 'S', 'FN', 'FS', 'E', 'W', 'FE', 'FW']
    lines = [f'    - turn_{orient} FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED '
             f'( {19847 + index - (216 if orient.endswith(("E", "W")) else 0)} {300 + 300 * index} ) {orient} ;'
             for index, orient in enumerate(orients)]
    code, verdict, rows = run(tmp_path, components='\n'.join(lines))
    assert code == 1, verdict
    assert rows[('outline', 'cell')] == (8, pytest.approx(0.092, abs=0.0005)), rows


# PIN STUBS
# With a stub reach, a wire of the pin's own net in the pin's own track passes. A stub reaching further, a wire off
# that track, a via that is not inside the pin and another net's wire still fail.
@pytest.mark.parametrize('reach', [None, ''])
def test_pin_stub_fails_without_reach(tmp_path, reach):
    code, verdict, rows = run(tmp_path, reach=reach, net_b=STUB_B)
    assert code == 1 and ('M4', 'wire') in rows, verdict


def test_pin_stub_passes_with_reach(tmp_path):
    code, verdict, rows = run(tmp_path, reach='0.016', net_b=STUB_B)
    assert code == 0 and rows == {}, verdict
    assert verdict == ('east_edge: within 0.1 um of the east edge only 3 pin shapes, 1 vias inside them and 1 pin '
                       'stubs on M4 reaching at most 0.016 um beyond their pins, 0.000 um2: PASS')


@pytest.mark.parametrize('fields, layer, kind', [
    ({'net_c': 'NEW M4 ( 19800 7020 ) ( 19975 * )'}, 'M4', 'wire'),
    ({'net_b': 'NEW M4 ( 19800 6030 ) ( 19958 * )'}, 'M4', 'wire'),
    ({'net_b': 'NEW M4 ( 19905 6012 ) PIN45'}, 'V4', 'via'),
    ({'net_a': 'NEW M4 ( 19800 6012 ) ( 19958 * )'}, 'M4', 'wire'),
])
def test_pin_stub_reach_keeps_other_faults(tmp_path, fields, layer, kind):
    code, verdict, rows = run(tmp_path, reach='0.016', **fields)
    assert code == 1 and verdict.endswith(': FAIL'), verdict
    assert (layer, kind) in rows, rows


# INPUTS THAT STOP THE CHECK
def header_only(text):
    return text[:text.index('COMPONENTS')] + 'END DESIGN\n'


def cut(text):
    return text[:text.index('END NETS')]


@pytest.mark.parametrize('change', [
    {'text': False},
    {'text': ''},
    {'edit': cut},
    {'edit': header_only},
    {'die': ''},
    {'components': '    - odd_1 NOSUCHCELL + PLACED ( 100 1080 ) N ;'},
    {'net_a': 'NEW M2 ( 19000 3000 ) VIA99'},
    {'special': 'NEW M2 0 + SHAPE FOLLOWPIN ( 19895 1890 ) BAR12 E'},
    {'ndr_m9': ''},
    {'flow_home': '/nonexistent'},
])
def test_unreadable_input_stops(tmp_path, change):
    change = dict(change)
    edit = change.pop('edit', None)
    if edit:
        change['text'] = edit(TEMPLATE.format(component_count=1, **FIELDS))
    code, verdict, _ = run(tmp_path, **change)
    assert code == 2 and verdict.startswith('east_edge: ERROR '), verdict

