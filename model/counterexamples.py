# ----------------------------------------------------------------------------
# counterexamples.py              models with one rule changed, for make
# ----------------------------------------------------------------------------

"""Write each counterexample model and the failure its run must report."""

import pathlib
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parent

# ============================================================================
# Rule changes
# ============================================================================

# Each entry: name, model, expected failure, list of (old text, new text).
CHANGES = [
    ("c1_release_at_crc", "link_messages", "link credits within the free entries", [
        ("  b_last := (b_last + 1) % SEQ_MOD;\nend;",
         "  b_last := (b_last + 1) % SEQ_MOD;\n"
         "  b_advertise[p.vc] := b_advertise[p.vc] + 1;\nend;"),
        ("    b_advertise[vc] := b_advertise[vc] + 1;\n  end;\nend;",
         "  end;\nend;"),
    ]),
    ("c2_commit_after_failure", "link_messages", "packet lost, duplicated or out of order", [
        ('  assert b_link != DISCONNECT "packet accepted between a receive error and the replay";\n',
         ""),
        ("      -- this packet and every later one are dropped until replay\n"
         "      b_disconnect();",
         "      b_disconnect();\n"
         "      b_rx := ACCEPT;"),
        ("    if b_rx = SEARCH then\n      -- discarded until training",
         "    if b_rx = SEARCH | (b_link = DISCONNECT & m.kind = NOP) then"),
    ]),
    ("c3_no_credit_reload", "link_messages", "deadlock", [
        ("  a_nop_sent := false;\n  for v : vc_t do\n    a_far[v] := 0;\n  end;\n",
         "  a_nop_sent := false;\n"),
        ("  b_nop_sent := false;\n  for v : vc_t do\n"
         "    b_advertise[v] := ENTRIES - b_buffer[v].count;\n  end;\n",
         "  b_nop_sent := false;\n"),
        ("    a_discon_sent := false;\n    for v : vc_t do\n      a_far[v] := 0;\n    end;",
         "    a_discon_sent := false;"),
        ('invariant "reservations covered by far-end credits"',
         'invariant "reservations covered, left out"\n  true |'),
    ]),
    ("c4_fabric_regrant", "link_messages", "fabric credits within the receive entries", [
        ("  fabric_grants : array [vc_t] of credit_t;",
         "  fabric_grants : array [vc_t] of 0..2*ENTRIES;"),
        ("    b_advertise[v] := ENTRIES - b_buffer[v].count;\n  end;\nend;",
         "    b_advertise[v] := ENTRIES - b_buffer[v].count;\n"
         "    a_reserved[v] := a_reserved[v] - fabric_grants[v];\n  end;\nend;"),
    ]),
    ("c5_no_replay_reservation", "link_messages", "fabric credits within the receive entries", [
        ("    a_far[vc] > a_reserved[vc] + replay_need(vc)",
         "    a_far[vc] > a_reserved[vc]"),
    ]),
    ("c6_outstanding_whole_space", "link_messages", "reservations covered by far-end credits", [
        ("  OUTSTANDING : 2;", "  OUTSTANDING : 4;"),
    ]),
    ("c7_training_count_restart", "link_messages", "deadlock", [
        ("  push_back(credit_nop());\n  b_ack_sent := b_last;\n  for v : vc_t do\n"
         "    b_advertise[v] := 0;\n  end;\n  b_nop_sent := true;",
         "  push_back(credit_nop());\n  b_ack_sent := b_last;\n  b_nop_sent := true;"),
        ("function credit_nop() : message_t;\nvar m : message_t;\nbegin\n  undefine m;\n"
         "  m.kind := NOP;\n  m.discon := false;\n  m.ack := b_last;\n  for v : vc_t do\n"
         "    m.credit[v] := b_advertise[v];",
         "function credit_nop() : message_t;\nvar m : message_t;\nbegin\n  undefine m;\n"
         "  m.kind := NOP;\n  m.discon := false;\n  m.ack := b_last;\n  for v : vc_t do\n"
         "    m.credit[v] := (b_link = ACTIVE ? b_advertise[v] : 0);"),
        ("  b_link != DISCONNECT & b_nop_sent & back_count < BACK_DEPTH",
         "  b_link = ACTIVE & b_nop_sent & back_count < BACK_DEPTH"),
        ("  a_link = TRAIN & !a_nop_sent & wire_count < WIRE_DEPTH",
         "  a_link = TRAIN & (!a_nop_sent | wire_count = 0) & wire_count < WIRE_DEPTH"),
        ("  b_link = TRAIN & !b_nop_sent & back_count < BACK_DEPTH",
         "  b_link = TRAIN & (!b_nop_sent | back_count = 0) & back_count < BACK_DEPTH"),
        ('        error "B: NOP from A after link-up";', "        b_rx := ACCEPT;"),
        ("    elsif corrupt | m.discon then\n      a_disconnect();",
         "    elsif corrupt & a_link = TRAIN then\n      a_rx := WAIT_NOP;\n\n"
         "    elsif corrupt | m.discon then\n      a_disconnect();"),
        ("    elsif corrupt then\n", "    elsif corrupt & b_link = TRAIN & m.kind = NOP then\n"
         "      b_rx := WAIT_NOP;\n\n    elsif corrupt then\n"),
        ("  & wire_count < WIRE_DEPTH\n==>\nvar m : message_t;\nbegin\n  undefine m;\n"
         "  m.kind := PKT;\n  m.packet := a_ingress[0];",
         "  & wire_count < WIRE_DEPTH & a_far[a_ingress[0].vc] > 0\n==>\nvar m : message_t;\n"
         "begin\n  undefine m;\n  m.kind := PKT;\n  m.packet := a_ingress[0];"),
        ('invariant "reservations covered by far-end credits"',
         'invariant "reservations covered, left out"\n  true |'),
    ]),
    ("c10_stop_at_replay_start", "replay_pipeline", "new packet sent ahead of replayed packets", [
        ("    if new_length = 0 & cur_link_up & !cur_replaying & !(ack_valid & ack_first)",
         "    if new_length = 0 & cur_link_up & !cur_replaying"),
    ]),
    ("c11_resume_after_last_read", "replay_pipeline", "new packet sent ahead of replayed packets", [
        ("    if new_length = 0 & cur_link_up & !cur_replaying & !(ack_valid & ack_first)",
         "    if new_length = 0 & cur_link_up & !(cur_replaying & read_left > 0)\n"
         "       & !(ack_valid & ack_first)"),
    ]),
]

# ============================================================================
# Writing
# ============================================================================

def main():
    out_dir = pathlib.Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name, model, expected, edits in CHANGES:
        text = (MODEL_DIR / (model + ".m")).read_text()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"{name}: text to change found {count} times: {old.splitlines()[0]}")
            text = text.replace(old, new)
        (out_dir / (name + ".m")).write_text(text)
        (out_dir / (name + ".expect")).write_text(expected + "\n")
        print(name)


if __name__ == "__main__":
    main()
