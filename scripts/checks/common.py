# Shared parts of the project checks

import os
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]


def limits(table):
    with open(ROOT / "scripts/checks/limits.toml", "rb") as stream:
        return tomllib.load(stream)[table]


class CannotRun(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def progress(self, text):
        print(f"{self.name}: {text}", flush=True)

    def figure(self, name, value, text=""):
        print(f"figure {name} {value}{' ' + text if text else ''}", flush=True)

    def expect(self, passed, reason):
        if not passed:
            self.failures.append(reason)

    def note(self, text):
        self.notes.append(text)
        print(f"note: {text}", flush=True)

    def run(self, body):
        try:
            body(self)
        except CannotRun as error:
            self.failures.append(str(error))
        except Exception as error:
            self.failures.append(f"crashed: {type(error).__name__}: {error}")
        if self.failures:
            print(f"check {self.name}: FAIL ({'; '.join(self.failures)})", flush=True)
            sys.exit(1)
        suffix = f" ({'; '.join(self.notes)})" if self.notes else ""
        print(f"check {self.name}: PASS{suffix}", flush=True)
        sys.exit(0)


def existing(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path


# Give the odb module, running this script again in OpenROAD's Python if needed
# The verdict of that run is checked here too, so a crash in the tool
# without a verdict line still fails.
def odb_module(name):
    try:
        import odb
        return odb
    except ImportError:
        pass
    if os.environ.get("CHECK_IN_OPENROAD"):
        raise CannotRun("OpenROAD's Python has no odb module")
    command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(sys.argv[0]), *sys.argv[1:]]
    verdict = None
    try:
        with subprocess.Popen(command, env=dict(os.environ, CHECK_IN_OPENROAD="1"), stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True) as process:
            for line in process.stdout:
                print(line, end="", flush=True)
                if line.startswith(f"check {name}: "):
                    verdict = line
    except FileNotFoundError:
        raise CannotRun("openroad is not on PATH")
    if verdict is None:
        print(f"check {name}: FAIL (openroad stopped with exit {process.returncode} before a verdict)", flush=True)
        sys.exit(1)
    sys.exit(process.returncode if process.returncode else int(": FAIL" in verdict))


def read_odb(odb, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(existing(path)))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return database, chip.getBlock()


def polygon_area(points):
    count = len(points)
    twice = sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1] for i in range(count))
    return abs(twice) / 2.0


def points_um(polygon, dbu):
    return [(point.getX() / dbu, point.getY() / dbu) for point in polygon.getPoints()]


# Name the kind of a placed instance
def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("FILLER"):
        return "fill"
    if name.startswith("DECAP"):
        return "decap"
    if master.getType() == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if master.isFiller():
        raise CannotRun(f"{name} is a spacer that is neither fill nor decap")
    return "cell"
