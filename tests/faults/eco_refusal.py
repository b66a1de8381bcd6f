#!/usr/bin/env python3
# Deliberate design bugs for the release 1.4 bench: edits a patched copy of op_sched.sv in
# place (build/eco/src/rtl/op_sched.sv after make eco-sources, or a copy of it), so that the
# bench's refused-write checks can be seen to fail. Each edit must find its text exactly once.
#
#   no_refusal      no write is refused: a write that meets BIST waits for its end, as in
#                   release 1.3 (the data-phase bound fails)
#   refused_stored  a refused write is acknowledged as refused and its word is sent to the
#                   decay store all the same (the read-back fails)
#   pending_only    only a write already waiting is refused, so one first seen in a cycle of
#                   bist_req high is refused a cycle later, and taken if bist_req has fallen
#                   by then (the sweep over the fall of bist_req fails)
#
# usage: eco_refusal.py FAULT PATH
import sys
from pathlib import Path

REFUSE = "assign refuse_now = decay_req_sync && !decay_cmd && !decay_taken && bist_req;"

FAULTS = {
    "no_refusal": [
        (REFUSE, "assign refuse_now = decay_req_sync && !decay_cmd && !decay_taken && bist_req && 1'b0;"),
    ],
    "refused_stored": [
        ("dispatch_cfg_valid <= dispatch_decay;", "dispatch_cfg_valid <= dispatch_decay || refuse_now;"),
        ("dispatch_cfg_addr <= decay_addr_q;", "dispatch_cfg_addr <= refuse_now ? decay_addr : decay_addr_q;"),
        ("dispatch_cfg_data <= decay_data_q;", "dispatch_cfg_data <= refuse_now ? decay_data : decay_data_q;"),
    ],
    "pending_only": [
        (REFUSE, "assign refuse_now = decay_req_sync && !decay_cmd && !decay_taken && bist_req && decay_pending;"),
    ],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: {sys.argv[0]} {{{'|'.join(FAULTS)}}} PATH/op_sched.sv")
    fault, path = sys.argv[1], Path(sys.argv[2])
    text = path.read_text()
    for old, new in FAULTS[fault]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{fault}: expected the text once in {path}, found it {count} times: {old}")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"{fault}: {len(FAULTS[fault])} edit(s) in {path}")


if __name__ == "__main__":
    main()
