#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# htree_on_met3.py: faulty DEF with the H-tree trunk on met3
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.S | re.M)
if not nets:
    raise SystemExit("no NETS section in %s" % source)
block = nets.group(0)
trunk = re.search(r"- clk_htree_trunk\S*[^;]*?\+ FIXED met5", block)
if not trunk:
    raise SystemExit("no drawn H-tree trunk in %s" % source)
moved = trunk.group(0)[: -len("met5")] + "met3"
text = text[: nets.start()] + block.replace(trunk.group(0), moved, 1) + text[nets.end():]
open(target, "w").write(text)
