"""scripts/timing_models.py on small hand-written models: it passes on
models ordered by corner and fails on each bad input below."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "timing_models.py"

MODEL = """library (block_{corner}) {{
  delay_model : table_lookup;
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.001, 0.1");
  }}
  cell (block) {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("{latency}");
        }}
        cell_fall(scalar) {{
          values("{latency}");
        }}
      }}
    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("0.001, 0.1");
          values("{q0},{q1}");
        }}
        cell_fall(template_1) {{
          index_1("0.001, 0.1");
          values("{q0},{q1}");
        }}
      }}
    }}
    pin("d") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {{
          values("{hold}");
        }}
      }}
    }}
  }}
}}
"""

FIGURES = {
    "slow": dict(latency=2.7, q0=2.9, q1=3.4, hold=-0.2),
    "typical": dict(latency=1.7, q0=1.8, q1=2.1, hold=-0.1),
    "fast": dict(latency=1.0, q0=1.1, q1=1.3, hold=-0.3),
}


def run(tmp_path, texts):
    paths = []
    for corner in ("slow", "typical", "fast"):
        path = tmp_path / f"{corner}.lib"
        path.write_text(texts[corner])
        paths.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), *paths],
                          capture_output=True, text=True)


def models(**changes):
    texts = {}
    for corner, figures in FIGURES.items():
        texts[corner] = MODEL.format(corner=corner, **{**figures, **changes.get(corner, {})})
    return texts


def test_ordered_models_pass(tmp_path):
    result = run(tmp_path, models())
    assert result.returncode == 0, result.stdout
    assert "4 delay tables ordered" in result.stdout


def test_fast_model_with_slow_delays_fails(tmp_path):
    texts = models()
    texts["fast"] = texts["slow"]
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert "FAIL q (clk) rising_edge" in result.stdout


def test_fast_latency_from_slow_corner_fails(tmp_path):
    result = run(tmp_path, models(fast=dict(latency=2.7)))
    assert result.returncode == 1
    assert "max_clock_tree_path" in result.stdout


def test_one_entry_out_of_order_fails(tmp_path):
    result = run(tmp_path, models(typical=dict(q1=3.5)))
    assert result.returncode == 1
    assert "[1]" in result.stdout


def run_edited(tmp_path, corner, old, new):
    texts = models()
    texts[corner] = texts[corner].replace(old, new)
    return run(tmp_path, texts)


def test_missing_table_fails(tmp_path):
    result = run_edited(tmp_path, "typical", "timing_type : rising_edge;", "timing_type : falling_edge;")
    assert result.returncode == 1
    assert "hold different tables" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run_edited(tmp_path, "fast", "direction : output;", "direction output;")
    assert result.returncode == 1
    assert "unparsed text" in result.stdout


def test_truncated_model_fails(tmp_path):
    texts = models()
    texts["slow"] = texts["slow"][:len(texts["slow"]) // 2]
    result = run(tmp_path, texts)
    assert result.returncode == 1


def test_hold_constraints_are_not_ordered(tmp_path):
    # fast hold is below slow's here, and typical above fast: no failure
    result = run(tmp_path, models())
    assert result.returncode == 0
