# ==========================================================================
# units.py : unit names below the shared RTL's top instance
# ==========================================================================

import re

from kit import QUEUE_RAM, CheckError, plain

# cid3 holds the shared RTL as one instance (u_cid), so its units are named
# below that path. The root is read from the queue RAM's name, which ends in
# the queue unit's own path.
QUEUE_PATH = re.compile(r"^(.*)u_queue\.")


def design_root(instances):
    """Path of the shared RTL's top from (name, master) pairs: "" for cid, "u_cid." for cid3."""
    queues = [plain(name) for name, master in instances if master == QUEUE_RAM]
    if len(queues) != 1:
        raise CheckError("%d queue RAMs (%s), so the unit names have no root"
                         % (len(queues), " ".join(queues[:3]) or QUEUE_RAM))
    match = QUEUE_PATH.match(queues[0])
    if match is None:
        raise CheckError("queue RAM %s is not inside a u_queue unit" % queues[0])
    return match.group(1)


def block_root(block):
    return design_root((inst.getName(), inst.getMaster().getName()) for inst in block.getInsts())


def unit_name(name, root):
    """Instance name below the root; a name outside it is returned whole."""
    name = plain(name)
    return name[len(root):] if name.startswith(root) else name
