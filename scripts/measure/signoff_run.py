import hashlib
import json
import pathlib
import re


class CannotMeasure(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def load_run(folder, database=None):
    """The report.json of a sign-off run, checked to be a run on the given database."""
    path = pathlib.Path(folder) / "report.json"
    if not path.exists():
        raise CannotMeasure(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotMeasure(f"{path} is not JSON ({error})")
    if database is not None:
        if not pathlib.Path(database).exists():
            raise CannotMeasure(f"{database} is missing")
        if digest(database) not in report.get("inputs", {}).values():
            raise CannotMeasure(f"{path} is a run on another layout than {database}")
    return report


def file_name(net):
    """The file name that the sign-off run gives a net's results."""
    return re.sub(r"[^\w.!-]", "_", net)
