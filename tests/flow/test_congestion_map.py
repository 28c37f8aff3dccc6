import pathlib
import struct
import subprocess
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "congestion_map.py"
CASES = ROOT / "tests" / "cases" / "congestion_map"


def draw(table, out, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / table), str(out), *options],
                          capture_output=True, text=True)


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    offset = 8
    chunks = {}
    while offset < len(data):
        (length,) = struct.unpack(">I", data[offset:offset + 4])
        kind = data[offset + 4:offset + 8]
        body = data[offset + 8:offset + 8 + length]
        (crc,) = struct.unpack(">I", data[offset + 8 + length:offset + 12 + length])
        assert crc == zlib.crc32(kind + body) & 0xFFFFFFFF
        chunks[kind] = body
        offset += 12 + length
    width, height = struct.unpack(">II", chunks[b"IHDR"][:8])
    raw = zlib.decompress(chunks[b"IDAT"])
    rows = [raw[row * (width + 1) + 1:(row + 1) * (width + 1)] for row in range(height)]
    return width, height, rows


# Six gcells of 2 um, one in each colour band and one in overflow, one pixel a square. The
# picture's first row is the north row.
def test_levels_and_orientation(tmp_path):
    out = tmp_path / "map.png"
    result = draw("map.csv", out, "--bin", "2", "--scale", "1")
    assert result.returncode == 0, result.stderr
    assert "1 above 100%" in result.stdout
    width, height, rows = read_png(out)
    assert (width, height) == (3, 2)
    assert list(rows[0]) == [3, 4, 0]
    assert list(rows[1]) == [0, 1, 2]


# A square takes the highest usage of the gcells in it.
def test_bin_takes_highest(tmp_path):
    out = tmp_path / "map.png"
    result = draw("map.csv", out, "--bin", "8", "--scale", "2")
    assert result.returncode == 0, result.stderr
    width, height, rows = read_png(out)
    assert (width, height) == (2, 2)
    assert set(rows[0] + rows[1]) == {4}


def test_broken_table_fails(tmp_path):
    out = tmp_path / "map.png"
    result = draw("broken.csv", out)
    assert result.returncode == 1
    assert "expected 5 fields" in result.stderr
    assert not out.exists()


def test_empty_table_fails(tmp_path):
    out = tmp_path / "map.png"
    result = draw("empty.csv", out)
    assert result.returncode == 1
    assert "no gcells" in result.stderr
    assert not out.exists()
