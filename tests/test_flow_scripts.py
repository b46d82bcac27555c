"""The flow's own scripts: test runner, stamps, flow checks and the four-state check."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
SCRIPTS = REPO / "scripts"
CASES = REPO / "tests" / "cases"


def run(command, cwd=REPO, **env):
    return subprocess.run([str(part) for part in command], cwd=cwd,
                          env=dict(os.environ, TMPDIR="/tmp", **env),
                          capture_output=True, text=True, check=False)


# test runner

@pytest.fixture
def runner_tree(tmp_path):
    (tmp_path / "scripts").mkdir()
    shutil.copy(SCRIPTS / "run_tests.py", tmp_path / "scripts")
    shutil.copy(SCRIPTS / "cpus.py", tmp_path / "scripts")
    (tmp_path / "tests").mkdir()
    (tmp_path / "tb").mkdir()
    return tmp_path


def add_bench(tree, name, status):
    folder = tree / "tb" / name
    folder.mkdir()
    (folder / "run.sh").write_text(f'test -n "$BUILD_DIR" && test "$TB_MODE" = short\nexit {status}\n')


def run_runner(tree):
    return run([sys.executable, tree / "scripts" / "run_tests.py"], cwd=tree)


def test_runner_without_tests_fails(runner_tree):
    result = run_runner(runner_tree)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "0 passed, 0 failed"


def test_runner_counts_testbenches(runner_tree):
    add_bench(runner_tree, "good", 0)
    result = run_runner(runner_tree)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "1 passed, 0 failed"

    add_bench(runner_tree, "bad", 3)
    result = run_runner(runner_tree)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "1 passed, 1 failed"


def test_runner_counts_skips_as_failures(runner_tree):
    (runner_tree / "tests" / "test_sample.py").write_text(
        "import pytest\n\ndef test_runs():\n    pass\n\n"
        "def test_cannot_run():\n    pytest.skip('tool missing')\n")
    result = run_runner(runner_tree)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "1 passed, 0 failed, 1 skipped"


# content stamps

def test_stamp_changes_only_with_content(tmp_path):
    source = tmp_path / "source.sv"
    source.write_text("module a; endmodule\n")
    stamp = tmp_path / "stage" / "inputs.sha256"
    command = [sys.executable, SCRIPTS / "stamp.py", stamp, source, "--extra", "tool 1"]

    assert run(command).returncode == 0
    first = stamp.stat().st_mtime_ns
    os.utime(source, ns=(first + 10**9, first + 10**9))
    assert run(command).returncode == 0
    assert stamp.stat().st_mtime_ns == first

    source.write_text("module b; endmodule\n")
    assert run(command).returncode == 0
    assert stamp.stat().st_mtime_ns != first

    changed = stamp.read_text()
    assert run(command[:-1] + ["tool 2"]).returncode == 0
    assert stamp.read_text() != changed

    source.unlink()
    result = run(command)
    assert result.returncode == 1 and "does not exist" in result.stderr


# constraint and flow settings check

FLOW_CASE = CASES / "mutations"
GOOD_FLAGS = ["--pnr-flags=--85k --package CABGA554 --speed 8 --placer static",
              "--device-flags=--85k --package CABGA554 --speed 8", "--synth-flags=-nowidelut"]


def check_flow(tmp_path, lpf_edit=None, ooc_edit=None, flags=GOOD_FLAGS):
    lpf = tmp_path / "case.lpf"
    text = (FLOW_CASE / "constraints" / "tcspc.lpf").read_text()
    lpf.write_text(lpf_edit(text) if lpf_edit else text)
    ooc = tmp_path / "ooc_targets.txt"
    text = (FLOW_CASE / "flow" / "ooc_targets.txt").read_text()
    ooc.write_text(ooc_edit(text) if ooc_edit else text)
    return run([sys.executable, SCRIPTS / "check_flow.py",
                "--clocks", FLOW_CASE / "flow" / "clocks.txt", "--lpf", lpf,
                "--io-types", FLOW_CASE / "flow" / "io_types.txt", "--ooc-targets", ooc,
                "--crossings", FLOW_CASE / "flow" / "crossings.txt", *flags])


def test_check_flow_passes_the_case(tmp_path):
    result = check_flow(tmp_path)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace('"clk_a" 250', '"clk_a" 200'), "clock fast is 250 MHz"),
    (lambda text: text.replace("FREQUENCY PORT \"clk_b\" 200 MHz;", ""), "no FREQUENCY for port:clk_b"),
    (lambda text: text.replace('"clk_b" IO_TYPE=LVCMOS33', '"clk_b" IO_TYPE=LVCMOS25'), "the I/O standard table says"),
    (lambda text: text.replace('IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;', 'IOBUF PORT "clk_a" PULLMODE=NONE;'), "has no IO_TYPE"),
    (lambda text: text + 'IOBUF PORT "debug" IO_TYPE=LVCMOS33;\n', "debug has an IOBUF but no LOCATE"),
    (lambda text: text + "FREQUENCY PORT \"clk_a\" MHz;\n", "unparsed FREQUENCY"),
    (lambda text: text.replace("SLEWRATE=FAST", "SLEWRATE=SLOW"), "seen_a has SLEWRATE=SLOW, the I/O standard table says FAST"),
    (lambda text: text.replace(" SLEWRATE=FAST", ""), "seen_a has no SLEWRATE"),
    (lambda text: text.replace('"clk_b" IO_TYPE=LVCMOS33', '"clk_b" IO_TYPE=LVCMOS33 SLEWRATE=FAST'), "gives it none"),
])
def test_check_flow_catches_constraint_faults(tmp_path, edit, message):
    result = check_flow(tmp_path, lpf_edit=edit)
    assert result.returncode == 1
    assert message in result.stdout


def test_check_flow_catches_a_low_unit_target(tmp_path):
    result = check_flow(tmp_path, ooc_edit=lambda text: text.replace("333", "300"))
    assert result.returncode == 1
    assert "needs 333 MHz alone" in result.stdout


@pytest.mark.parametrize("flags, message", [
    (["--pnr-flags=--85k --package CABGA554 --speed 8 --timing-allow-fail",
      "--device-flags=--85k --package CABGA554 --speed 8", "--synth-flags=-nowidelut"], "--timing-allow-fail"),
    (["--pnr-flags=--85k --package CABGA554 --speed 6",
      "--device-flags=--85k --package CABGA554 --speed 6", "--synth-flags=-nowidelut"], "grade 8"),
    (GOOD_FLAGS[:2] + ["--synth-flags="], "-nowidelut"),
])
def test_check_flow_catches_flow_settings(tmp_path, flags, message):
    result = check_flow(tmp_path, flags=flags)
    assert result.returncode == 1
    assert message in result.stdout


# four-state check

def fourstate(tmp_path, *defines, reset="tb_top.dut.rst_por", min_after="1000"):
    vvp = tmp_path / "tb.vvp"
    vcd = tmp_path / "dut.vcd"
    compiled = run(["iverilog", "-g2012", "-o", vvp, "-s", "tb_top", "-s", "fourstate_dump",
                    f'-DFOURSTATE_VCD="{vcd}"', "-DFOURSTATE_SCOPE=tb_top.dut",
                    "-DFOURSTATE_RESET=tb_top.dut.rst_por", *defines,
                    CASES / "fourstate" / "fourstate_case.sv", REPO / "flow" / "fourstate_dump.sv"])
    assert compiled.returncode == 0, compiled.stderr
    simulated = run(["vvp", "-n", vvp])
    assert simulated.returncode == 0 and "PASS" in simulated.stdout
    return run([sys.executable, SCRIPTS / "check_fourstate.py", vcd, "--scope", "tb_top.dut",
                "--reset", reset, "--outputs", CASES / "fourstate" / "control_outputs.txt",
                "--min-after", min_after])


def test_fourstate_passes_a_reset_design(tmp_path):
    result = fourstate(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "2 control outputs known" in result.stdout


def test_fourstate_catches_an_unknown_output(tmp_path):
    result = fourstate(tmp_path, "-DLEAVE_CS_UNKNOWN")
    assert result.returncode == 1
    assert "FAIL cs_n is x" in result.stdout


def test_fourstate_fails_without_the_reset(tmp_path):
    result = fourstate(tmp_path, reset="tb_top.dut.rst_missing")
    assert result.returncode == 1
    assert "rst_missing is not in the dump" in result.stdout


def test_fourstate_fails_on_a_short_run(tmp_path):
    result = fourstate(tmp_path, min_after="5000")
    assert result.returncode == 1
    assert "ns are needed" in result.stdout


# simulation wrapper

def test_run_sim_needs_exit_status_and_pass_line(tmp_path):
    log = tmp_path / "sim.log"
    wrapper = [sys.executable, SCRIPTS / "run_sim.py", "--log", log, "--timeout", "20", "--"]
    assert run(wrapper + ["bash", "-c", "echo PASS"]).returncode == 0
    assert run(wrapper + ["bash", "-c", "echo done"]).returncode == 1
    assert run(wrapper + ["bash", "-c", "echo PASS; exit 2"]).returncode == 1
    assert run(wrapper + ["no-such-simulator"]).returncode == 1
    slow = run([sys.executable, SCRIPTS / "run_sim.py", "--log", log, "--timeout", "1", "--", "sleep", "10"])
    assert slow.returncode == 1 and "timed out" in slow.stdout


# coverage summary

def test_coverage_summary_threshold(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    info = tmp_path / "coverage.info"
    info.write_text(f"SF:{rtl / 'a.sv'}\nDA:1,3\nDA:2,0\nDA:3,1\nDA:4,1\nend_of_record\n"
                    f"SF:{tmp_path / 'tb' / 'tb.sv'}\nDA:1,0\nend_of_record\n")
    command = [sys.executable, SCRIPTS / "coverage_summary.py", info, "--under", rtl]
    assert run(command + ["--min", "75"]).returncode == 0
    result = run(command + ["--min", "90"])
    assert result.returncode == 1 and "75.0 % is below 90 %" in result.stdout
    result = run([sys.executable, SCRIPTS / "coverage_summary.py", info, "--under", tmp_path / "none", "--min", "1"])
    assert result.returncode == 1


def test_cpu_share_caps_the_processors():
    sys.path.insert(0, str(SCRIPTS))
    from cpus import usable_cpus
    os.environ["CPU_SHARE"] = "2"
    try:
        assert usable_cpus() <= 2
    finally:
        del os.environ["CPU_SHARE"]
    assert usable_cpus() <= (os.cpu_count() or 1)


def test_runner_fails_fast_when_asked(runner_tree):
    add_bench(runner_tree, "a_bad", 3)
    add_bench(runner_tree, "b_good", 0)
    result = run([sys.executable, runner_tree / "scripts" / "run_tests.py", "--jobs", "1"],
                 cwd=runner_tree, TEST_FAIL_FAST="1")
    assert result.returncode == 1
    assert "FAIL (not run)" in result.stdout
    assert result.stdout.splitlines()[-1] == "0 passed, 2 failed"


def synth_files(tmp_path, cells):
    stat = tmp_path / "stat.json"
    stat.write_text(json.dumps({"design": {"num_cells_by_type": cells}}))
    log = tmp_path / "yosys.log"
    log.write_text("")
    return stat, log


def test_synth_summary_counts_carry_and_ram_cells(tmp_path):
    stat, log = synth_files(tmp_path, {"LUT4": 68521, "CCU2C": 14599, "TRELLIS_FF": 87599,
                                       "TRELLIS_DPR16X4": 463})
    result = run([sys.executable, SCRIPTS / "synth_summary.py", stat, log])
    assert result.returncode == 0, result.stdout
    assert "LUT4 in all              100497      83640  120.2 %" in result.stdout


PACKED_UTILISATION = """Info: Packing FFs...
Info:     32243 FFs paired with LUTs.

Info: Device utilisation:
Info: \t          TRELLIS_IO:     133/    365    36%
Info: \t              DP16KD:     170/    208    81%
Info: \t          MULT18X18D:      66/    156    42%
Info: \t          TRELLIS_FF:   {ff}/  83640   103%
Info: \t        TRELLIS_COMB:  {comb}/  83640   125%
Info: \t        TRELLIS_RAMW:     503/  10455     4%

Info: Program finished normally.
"""


def fit_log(tmp_path, text):
    log = tmp_path / "nextpnr.log"
    log.write_text(text)
    return run([sys.executable, SCRIPTS / "fit_check.py", log])


def test_packed_fit_passes_and_fails(tmp_path):
    result = fit_log(tmp_path, PACKED_UTILISATION.format(ff=70000, comb=80000))
    assert result.returncode == 0, result.stdout
    assert "the packed design fits" in result.stdout

    result = fit_log(tmp_path, PACKED_UTILISATION.format(ff=86526, comb=105245))
    assert result.returncode == 1
    assert "TRELLIS_FF 86526 of 83640, TRELLIS_COMB 105245 of 83640" in result.stdout


def test_packed_fit_needs_its_rows(tmp_path):
    text = PACKED_UTILISATION.format(ff=70000, comb=80000)
    result = fit_log(tmp_path, text.replace("TRELLIS_COMB", "TRELLIS_LOGIC"))
    assert result.returncode == 1
    assert "no device utilisation for TRELLIS_COMB" in result.stdout

    result = fit_log(tmp_path, text.replace("   125%", " lots"))
    assert result.returncode == 1
    assert "unparsed utilisation line" in result.stdout

    result = fit_log(tmp_path, "Info: Packing FFs...\n")
    assert result.returncode == 1


def test_synth_summary_fails_on_an_abc_crash(tmp_path):
    stat, log = synth_files(tmp_path, {"LUT4": 60000, "CCU2C": 1000, "TRELLIS_FF": 50000})
    log.write_text('Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f '
                   '/tmp/yosys-abc-K8Ebcg/abc.script 2>&1" failed: return code 134.\n')
    result = run([sys.executable, SCRIPTS / "synth_summary.py", stat, log])
    assert result.returncode == 1
    assert "ABC stopped with status 134" in result.stdout


def ccu2c_first_half(init0, inject0, a, b, c, d, cin):
    # S0 and carry of the first half of a CCU2C, after yosys' simulation model
    lut4 = (init0 >> (a + 2 * b + 4 * c + 8 * d)) & 1
    lut2 = 0 if inject0 else (init0 >> (a + 2 * b)) & 1
    s0 = lut4 ^ (0 if inject0 else cin)
    carry = (lut2 if not lut4 else 0) | (cin if lut4 else 0)
    return s0, carry


def load_flow_script(name):
    import importlib.util
    spec = importlib.util.spec_from_file_location(name, REPO / "flow" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_chain_head_rewrite_keeps_carry_and_sum():
    chains = load_flow_script("carry_chains")
    inits = sorted(set(range(0, 65536, 13)) | {0x96AA, 0x6966, 0x9A9A, 0xA55A, 0x000A, 0xFFFF})
    for init0 in inits:
        for inject0 in (False, True):
            for cin in (0, 1):
                for c0 in (0, 1):
                    for d0 in (0, 1):
                        carry, sums = chains.head_rewrite(init0, inject0, cin, c0, d0)
                        new_d0 = 1 if c0 == 0 and d0 == 0 else d0
                        for a in (0, 1):
                            for b in (0, 1):
                                old_s0, old_carry = ccu2c_first_half(init0, inject0, a, b, c0, d0, cin)
                                assert (sums >> (a + 2 * b)) & 1 == old_s0
                                for other in (0, 1):
                                    _, new_carry = ccu2c_first_half(carry, False, a, b, c0, new_d0, other)
                                    assert new_carry == old_carry, (hex(init0), inject0, cin, c0, d0, a, b)


def test_chain_head_rewrite_fails_on_a_wrong_table():
    chains = load_flow_script("carry_chains")
    carry, _ = chains.head_rewrite(0x96AA, False, 0, 0, 1)
    # a counter bit with A0 = 1: the first carry is B0, so flipping its table breaks it
    _, wrong = ccu2c_first_half(carry ^ 0b1000, False, 1, 1, 0, 1, 0)
    _, right = ccu2c_first_half(0x96AA, False, 1, 1, 0, 1, 0)
    assert wrong != right
