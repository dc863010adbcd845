"""Small DEFs for scripts/east_edge.py: one clean block, one fault per case, and inputs that stop the check."""
import os
import re
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), '..', '..', 'scripts', 'east_edge.py')
LEF_DIR = os.environ.get('EAST_EDGE_LEF_DIR', '/opt/orfs/flow/platforms/asap7/lef')
LEFS = [os.path.join(LEF_DIR, 'asap7_tech_1x_201209.lef'), os.path.join(LEF_DIR, 'asap7sc7p5t_28_SL_1x_220121a.lef')]

# Die 20 x 10 um, so the 0.1 um strip starts at x = 19.900 um. Pins a and b are M4 rectangles on the east edge.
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
      + LAYER M3 WIDTH 54 SPACING 54
    ;
END NONDEFAULTRULES
COMPONENTS {component_count} ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 19000 1080 ) FS ;
{components}
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 5004 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 6012 ) N ;
END PINS
{fills}
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 19900 1350 )
      NEW M2 0 + SHAPE FOLLOWPIN ( 10000 1350 ) BAR12 {special} ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M4 ( 19000 5004 ) ( 19888 * )
      NEW M4 ( 19958 5004 ) PIN45
      NEW M2 ( 19000 3000 ) ( 19891 * ) {net_a} ;
    - b ( PIN b ) + USE SIGNAL + NONDEFAULTRULE WIDE
      + ROUTED M3 TAPER ( 19891 6000 ) ( * 7000 )
      NEW M3 ( 19873 8000 ) ( * 9000 ) {net_b} ;
END NETS
END DESIGN
'''
DIE = 'DIEAREA ( 0 0 ) ( 20000 10000 ) ;'


def run(tmp_path, lefs=None, options=(), **fields):
    values = {'die': DIE, 'components': '', 'fills': '', 'special': '', 'net_a': '', 'net_b': ''}
    values.update(fields)
    values['component_count'] = 1 + values['components'].count(' - ')
    path = tmp_path / 'edge.def'
    path.write_text(TEMPLATE.format(**values))
    command = [sys.executable, SCRIPT, '--def', str(path), *options]
    for lef in LEFS if lefs is None else lefs:
        command += ['--lef', lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def rows(output):
    """Layer table: layer -> (shapes, nets, nearest um)."""
    table = {}
    for match in re.finditer(r'^(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+[\d.]+\s+\d+\s+[\d.]+$', output, re.M):
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
    return table


# CLEAN BLOCK
def test_clean_block_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert 'east_edge: PASS' in output
    assert '2 pin shapes reach the strip (2 on M4), 1 via inside a pin shape of its own net' in output


# ONE FAULT EACH
@pytest.mark.parametrize('fields, layer, nearest', [
    ({'net_a': 'NEW M3 ( 19950 4000 ) ( * 5004 )'}, 'M3', 0.041),
    ({'net_a': 'NEW M2 ( 19000 2000 ) ( 19895 * )'}, 'M2', 0.096),
    ({'net_b': 'NEW M4 ( 19958 5004 ) PIN45'}, 'V4', 0.030),
    ({'net_b': 'NEW M4 ( 19958 6012 ) RECT ( -70 -12 -50 12 )'}, 'M4', 0.092),
    ({'net_b': 'NEW M3 ( 19880 8000 ) ( * 9000 )'}, 'M3', 0.093),
    ({'special': 'NEW M2 18 + SHAPE FOLLOWPIN ( 1000 1890 ) ( 19910 1890 )'}, 'M2', 0.090),
    ({'special': 'NEW M2 0 + SHAPE FOLLOWPIN ( 19870 1890 ) BAR12'}, 'V1', 0.085),
    ({'special': 'NEW M2 0 + SHAPE FOLLOWPIN ( 19895 1890 ) BAR12 E'}, 'M2', 0.096),
    ({'components': '    - fill_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 19700 8000 ) E ;'}, 'M1', 0.021),
    ({'components': '    - fill_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 19700 8000 ) E ;'}, 'outline', 0.030),
    ({'fills': 'FILLS 1 ;\n    - LAYER M6 RECT ( 19950 100 ) ( 19990 200 ) ;\nEND FILLS'}, 'M6', 0.010),
])
def test_fault_fails(tmp_path, fields, layer, nearest):
    code, output = run(tmp_path, **fields)
    assert code == 1, output
    assert 'east_edge: FAIL' in output
    table = rows(output)
    assert layer in table, output
    assert table[layer][2] == pytest.approx(nearest, abs=0.0005)


def test_via_on_another_nets_pin(tmp_path):
    code, output = run(tmp_path, net_b='NEW M4 ( 19958 5004 ) PIN45')
    assert code == 1
    assert set(rows(output)) == {'M4', 'V4', 'M5'}
    assert '1 via inside a pin shape of its own net' in output


# PIN STUBS
# With --allow-pin-stubs a wire of the pin's own net in the pin's own track passes. A wire off that track, a via that
# is not inside the pin and another net's wire still fail.
STUB = 'NEW M4 ( 19800 6012 ) ( 19958 * )'


def test_pin_stub_fails_without_option(tmp_path):
    code, output = run(tmp_path, net_b=STUB)
    assert code == 1, output
    assert 'M4' in rows(output)


def test_pin_stub_passes_with_option(tmp_path):
    code, output = run(tmp_path, options=['--allow-pin-stubs'], net_b=STUB)
    assert code == 0, output
    assert 'Pin stubs allowed: 1 wire shapes of 1 nets on M4' in output


@pytest.mark.parametrize('fields, layer', [
    ({'net_b': 'NEW M4 ( 19800 6030 ) ( 19958 * )'}, 'M4'),
    ({'net_b': 'NEW M4 ( 19905 6012 ) PIN45'}, 'V4'),
    ({'net_a': 'NEW M4 ( 19800 6012 ) ( 19958 * )'}, 'M4'),
])
def test_pin_stub_option_keeps_other_faults(tmp_path, fields, layer):
    code, output = run(tmp_path, options=['--allow-pin-stubs'], **fields)
    assert code == 1, output
    assert layer in rows(output)


# INPUTS THAT STOP THE CHECK
@pytest.mark.parametrize('fields', [
    {'die': ''},
    {'die': 'DIEAREA ( 0 0 ) ( 20000 10000 ) ( 10000 12000 ) ;'},
    {'net_a': '+ SUBNET part ( PIN a )'},
    {'net_a': 'NEW M2 ( 19000 3000 ) VIA99'},
    {'net_a': 'NEW M2 ( 19000 3000 ) ( 19500 3500 )'},
    {'special': 'NEW M2 18 + STYLE 1 ( 1000 1890 ) ( 19910 1890 )'},
    {'components': '    - odd_1 NOSUCHCELL + PLACED ( 100 1080 ) N ;'},
    {'net_b': '+ PROBE 1'},
])
def test_unreadable_input_stops(tmp_path, fields):
    code, output = run(tmp_path, **fields)
    assert code == 2, output
    assert 'east_edge: ERROR' in output
    assert 'PASS' not in output and 'FAIL' not in output


def test_truncated_def_stops(tmp_path):
    path = tmp_path / 'cut.def'
    text = TEMPLATE.format(die=DIE, components='', component_count=1, fills='', special='', net_a='', net_b='')
    path.write_text(text[:text.index('END NETS')])
    result = subprocess.run([sys.executable, SCRIPT, '--def', str(path)] + [f'--lef={lef}' for lef in LEFS],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2, result.stdout


def test_missing_files_stop(tmp_path):
    assert run(tmp_path, lefs=LEFS + [str(tmp_path / 'none.lef')])[0] == 2
    assert run(tmp_path, lefs=LEFS[1:])[0] == 2
    result = subprocess.run([sys.executable, SCRIPT, '--def', str(tmp_path / 'none.def')] +
                            [f'--lef={lef}' for lef in LEFS], capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
