def segment_name(chain, index):
    return f"chain{chain.index}_seg{index}"


def _plain(name):
    return name.replace("\\", "")


def _def_name(name):
    # DEF takes hierarchy dividers and bus bits as they are, and escapes only blanks and semicolons
    return name.replace(" ", "\\ ").replace(";", "\\;")


def write(plan, design, path):
    records = []
    for chain in plan.chains:
        for index, segment in enumerate(chain.segments):
            lines = [f"  - {segment_name(chain, index)}",
                     f"    + PARTITION {segment.group.name} MAXBITS {len(segment.flops)}"]
            if index == 0:
                lines.append(f"    + START PIN {_def_name(chain.scan_in)}")
            else:
                latch = chain.latches[index - 1]
                lines.append(f"    + START {_def_name(latch.name)} {latch.pins['output']}")
            kept = {name for run in segment.ordered for name in run}
            by_name = {_plain(flop.name): flop for flop in segment.flops}
            floating = [flop for flop in segment.flops if _plain(flop.name) not in kept]
            lists = ([("FLOATING", floating)] if floating or not segment.ordered else []) \
                + [("ORDERED", [by_name[name] for name in run]) for run in segment.ordered]
            for keyword, flops in lists:
                lines.append(f"    + {keyword}")
                for flop in flops:
                    lines.append(f"      {_def_name(flop.name)} ( IN {flop.scan.scan_in} ) ( OUT {flop.scan.output} )")
            if index == len(chain.segments) - 1:
                lines.append(f"    + STOP PIN {_def_name(chain.scan_out)} ;")
            else:
                latch = chain.latches[index]
                lines.append(f"    + STOP {_def_name(latch.name)} {latch.pins['data']} ;")
            records.append("\n".join(lines))

    text = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {_def_name(design)} ;",
        "",
        f"SCANCHAINS {len(records)} ;",
        "\n".join(records),
        "END SCANCHAINS",
        "",
        "END DESIGN",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")
