# ======================================================================
# test_pass_through_buffers.py  Pass-through buffer check on small DEFs
# ======================================================================

import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "pass_through_buffers.py"


def cluster_def(extra_cell=False):
    load = " ( u_spare A )" if extra_cell else ""
    return f"""VERSION 5.8 ;
DESIGN agg_cluster ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_tile3 agg_tile + FIXED ( 240 960 ) MY ;
    - u_spare BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - fbus_l_in[0] + NET fbus_l_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -16 -150 ) ( 16 150 ) + PLACED ( 5400 360000 ) N ;
    - fbus_l_out[0] + NET fbus_l_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -16 -150 ) ( 16 150 ) + PLACED ( 5400 0 ) N ;
END PINS
NETS 2 ;
    - fbus_l_in[0] ( PIN fbus_l_in[0] ) ( u_tile3 fbn_data[0] ){load} + USE SIGNAL
      + ROUTED M5 ( 5400 358990 ) ( * 360000 ) ;
    - fbus_l_out[0] ( PIN fbus_l_out[0] ) ( u_tile3 fbs_data[0] ) + USE SIGNAL
      + ROUTED M5 ( 5400 0 ) ( * 1490 ) RECT ( -16 -1498 16 12 ) ;
END NETS
END DESIGN
"""


def tile_def(input_cell="BUFx2_ASAP7_75t_L", input_pin="A"):
    return f"""VERSION 5.8 ;
DESIGN agg_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - input1 {input_cell} + PLACED ( 5000 86000 ) N ;
    - output2 BUFx2_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - fbn_data[0] + NET fbn_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - fbs_data[0] + NET fbs_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - fbn_data[0] ( PIN fbn_data[0] ) ( input1 {input_pin} ) + USE SIGNAL ;
    - fbs_data[0] ( PIN fbs_data[0] ) ( output2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def run(tmp_path, cluster, tile):
    cluster_path = tmp_path / "cluster.def"
    tile_path = tmp_path / "tile.def"
    if cluster is not None:
        cluster_path.write_text(cluster)
    if tile is not None:
        tile_path.write_text(tile)
    return subprocess.run([sys.executable, str(SCRIPT), "--cluster", str(cluster_path), "--tile", str(tile_path),
                           "--out", str(tmp_path / "report.txt")], capture_output=True, text=True)


def test_buffered_pins_pass(tmp_path):
    result = run(tmp_path, cluster_def(), tile_def())
    assert result.returncode == 0, result.stdout
    assert "cluster ports straight to a tile pin: 2" in result.stdout
    assert "longest wire: 1.49 um" in result.stdout


def test_logic_behind_a_pin_fails(tmp_path):
    result = run(tmp_path, cluster_def(), tile_def(input_cell="NAND2xp33_ASAP7_75t_R"))
    assert result.returncode == 1
    assert "fbus_l_in[0]: agg_tile pin fbn_data[0] meets input1/A (NAND2xp33_ASAP7_75t_R)" in result.stdout


def test_wrong_buffer_pin_fails(tmp_path):
    result = run(tmp_path, cluster_def(), tile_def(input_pin="Y"))
    assert result.returncode == 1


def test_no_pass_through_fails(tmp_path):
    result = run(tmp_path, cluster_def(extra_cell=True).replace("( u_tile3 fbs_data[0] )", "( u_spare Y )"),
                 tile_def())
    assert result.returncode == 1
    assert "no cluster port runs straight to a tile pin" in result.stdout


def test_missing_tile_def_fails(tmp_path):
    result = run(tmp_path, cluster_def(), None)
    assert result.returncode == 1
    assert "is missing" in result.stdout


def test_unterminated_section_fails(tmp_path):
    result = run(tmp_path, cluster_def(), tile_def().replace("END NETS\n", ""))
    assert result.returncode == 1
