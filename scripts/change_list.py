"""Reader of a metal fix's change list, as the spare-cell check and the net check read it."""

import re
from dataclasses import dataclass

KINDS = ("connect", "cut", "revision")
FIELDS = "kind, instance, pin, from, to and purpose"


class ChangeListError(Exception):
    pass


@dataclass(frozen=True)
class Change:
    line: int
    kind: str
    instance: str
    pin: str
    from_net: str
    to_net: str
    purpose: str

    def where(self):
        return f"change list line {self.line}"


def read_changes(path):
    """Every change of the list in order; a line that cannot be read is an error, never skipped."""
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError as error:
        raise ChangeListError(f"cannot read the change list {path}: {error.strerror}")

    changes = []
    seen = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 6 or not all(fields):
            raise ChangeListError(f"{path} line {number}: '{line[:80]}' does not hold the six fields "
                                  f"{FIELDS}, separated by tabs")
        kind, instance, pin, from_net, to_net, purpose = fields
        if kind not in KINDS:
            raise ChangeListError(f"{path} line {number}: kind '{kind}' is none of {', '.join(KINDS)}")

        # Names are the layout's without DEF escapes, so a backslash or a space is a typing error
        for name in (instance, pin, from_net, to_net):
            if re.search(r"[\\\s]", name):
                raise ChangeListError(f"{path} line {number}: '{name}' is not a plain layout name")
        if from_net == to_net:
            raise ChangeListError(f"{path} line {number}: {instance} {pin} leaves and joins the same net {to_net}")
        if (instance, pin) in seen:
            raise ChangeListError(f"{path} line {number}: {instance} {pin} is listed on line {seen[instance, pin]} too")
        seen[instance, pin] = number
        changes.append(Change(number, kind, instance, pin, from_net, to_net, purpose))

    if not changes:
        raise ChangeListError(f"{path}: no changes")
    return changes
