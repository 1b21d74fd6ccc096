"""Four-state RTL simulation of the binner in which no control output may be unknown after reset."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BUILD_LIMIT_S = 120
RUN_LIMIT_S = 300


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(PROJECT / "rtl"), help="folder of the RTL to simulate")
    parser.add_argument("--work", required=True, help="scratch folder")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    rtl = sorted(Path(arguments.rtl).glob("*.sv"))
    if not rtl:
        print(f"four-state: FAIL, no RTL in {arguments.rtl}")
        return 1

    # the testbench comes first so that its timescale covers the RTL
    sources = [PROJECT / "tb/four_state_tb.sv", PROJECT / "tb/cells/ICGx1_ASAP7_75t_R.sv",
               *sorted((PROJECT / "tb/macros").glob("*.sv")), *rtl]
    image = work / "four_state.vvp"
    build_log = work / "build.log"
    started = time.time()
    try:
        with open(build_log, "w") as log:
            subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *map(str, sources)],
                           check=True, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT_S)
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except subprocess.CalledProcessError as error:
        print(build_log.read_text()[-3000:], end="")
        print(f"four-state: FAIL, {error.cmd[0]} stopped with status {error.returncode}")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"four-state: FAIL, {error.cmd[0]} did not finish in {error.timeout} s")
        return 1

    print(result.stdout, end="")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("four-state: ")]
    if result.returncode != 0 or not verdicts or not verdicts[-1].startswith("four-state: PASS"):
        print(result.stderr, end="")
        if not any(line.startswith("four-state: FAIL") for line in verdicts):
            print(f"four-state: FAIL, the simulation stopped with status {result.returncode} and no verdict")
        return 1
    print(f"built and simulated in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
