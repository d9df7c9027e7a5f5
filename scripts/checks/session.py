# OpenROAD sessions for the timing checks

import os
import shutil
import subprocess

PROGRESS = ("corner:", "parasitics:", "clocks:", "lanes:", "registers:", "holds:", "note:", "[ERROR", "Error")


def log_to(name):
    def log(message):
        print(f"{name}: {message}", flush=True)
    return log


# Sign-off names its SPEF files by corner tag; up to run r11 the checks looked for slow.spef and
# fast.spef, found neither, and extracted the block themselves.
SIGNOFF_TAGS = {"slow": "SS", "fast": "FF"}


def find_spef(folder, corner, database, log):
    path = os.path.join(folder, f"{SIGNOFF_TAGS.get(corner, corner)}.spef")
    if not os.path.isfile(path):
        log(f"{corner}: no sign-off SPEF at {path}")
        return ""
    if os.path.getmtime(path) < os.path.getmtime(database):
        log(f"{corner}: {path} is older than the database, so it is not used")
        return ""
    return path


def run_corner(name, script, corner, database, sdc, spef, work, log, time_limit=None):
    log_file = os.path.join(work, f"{corner}.log")
    if shutil.which("openroad") is None:
        log("openroad not found")
        return None
    if not os.environ.get("FLOW_HOME"):
        log("FLOW_HOME is not set, so the platform's libraries can't be found")
        return None
    for path in (database, sdc):
        if not os.path.isfile(path):
            log(f"{path} not found")
            return None

    # Start the session
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_ODB=database, CHECK_SDC=sdc,
                       CHECK_SPEF=spef, CHECK_WORK=work)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("CHECK_THREADS", "4"),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), script)]
    limit = time_limit or int(os.environ.get("CHECK_TIMEOUT", "1800"))
    log(f"{corner}: openroad session, log in {log_file}")
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        with open(log_file, "w") as handle:
            handle.write(output if isinstance(output, str) else output.decode(errors="replace"))
        log(f"{corner}: timed out after {limit} s")
        return None
    with open(log_file, "w") as handle:
        handle.write(result.stdout)

    # Echo the progress lines
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(PROGRESS):
            log(line)
    if result.returncode != 0:
        log(f"{corner}: openroad exited with {result.returncode}")
        return None
    return lines
