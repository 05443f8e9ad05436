import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


def setting(configuration, *words):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "level_settings.py"), configuration, *words],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


@pytest.mark.parametrize("configuration, words, value", [
    ("signoff/kpd_bank.toml", ["clock", "--periods", "8"], "8"),
    ("signoff/kpd_bank_1100.toml", ["clock", "--periods", "8"], "7.272"),
    ("signoff/kpd_top_1100.toml", ["clock"], "0.909"),
    ("signoff/kpd_top_1100.toml", ["sdc"], "constraints/kpd_top_1100.sdc"),
    ("signoff/kpd_top_count_clear.toml", ["sdc"], "constraints/kpd_top.sdc"),
    ("signoff/kpd_top.toml", ["ir-limit"], "1.7"),
    ("signoff/kpd_bank_1100.toml", ["ir-limit"], "0.65"),
    ("signoff/kpd_top_1100.toml", ["ir-limit"], "1.85"),
    ("signoff/kpd_bank_1100.toml", ["macro-power"], "fakeregfile_128x64=3.3"),
    ("signoff/kpd_top_1100.toml", ["macro-power"], "fakeregfile_32x46=1.65"),
    ("signoff/kpd_bank_1100.toml", ["sources"], "signoff/kpd_bank_1100.power.toml"),
    ("signoff/kpd_top_count_clear.toml", ["sources"], "signoff/kpd_top.power.toml"),
])
def test_level_settings(configuration, words, value):
    result = setting(configuration, *words)
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == value


def test_unknown_level_stops():
    result = setting("signoff/kpd_bank_1200.toml", "ir-limit")
    assert result.returncode == 2
    assert result.stdout == ""
    assert "signoff/kpd_bank_1200.toml does not exist" in result.stderr


def test_limits_file_without_a_drop_limit_stops():
    result = setting("signoff/kpd_bank.power.toml", "ir-limit")
    assert result.returncode == 2
    assert "sets no limits.ir_drop_pct" in result.stderr
