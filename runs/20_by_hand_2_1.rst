Release 2.1 by hand: the kit's decks and the gate enables' fan-in
=================================================================

Two things were run by hand on release 2.1's layouts, outside ``make
signoff``: the kit's extra DRC rules and its stricter antenna deck at both
levels, and a trace of every clock gate's enable back to registers, SRAMs
and ports, which answers design review C8. Neither changes a file of the
design, the constraints or the flow.

The layouts
-----------

The extra rules first ran during release 2.1's release run (run record 19)
on the record run's GDS. The sector's run had ended but its markers were
not yet counted, and the top's was still running, when the machine was
shut down; both results were lost with its cache. We therefore built the layouts
again in an empty build folder with ``make ties capture`` at ``2adadca``,
whose files differ from the release commit ``20fb03b`` only in documents.
That builds release 2.0's databases, the tie sharing and the capture ECO at
both levels to GDS in 3 min 53 s. The machine was shut down again while
the top's extra rules ran on that build, so we built the layouts once more
in the same way, in 7 min 57 s, and ran the top's extra rules again on
that build alone. Both builds gave the same final DEF files, and the layout
pictures that ``flow/common/gds_picture.py`` draws from the final GDS files
of each are equal byte for byte to ``top_release_2_1.png`` and
``sector_release_2_1.png`` of the release run. The final DEF files have
these SHA-256 sums::

    bf44490b025e4c14391c18638e09f097cf0d91b8f9b2bb59376c24e433466eb8  abe_sector capture/6_final.def
    7e10d42998b02ae2d5f4d626043af0eff3d3d4fd7492398a353f119a158d8b49  abe capture/6_final.def

The decks read each level's final GDS as the flow writes it, the sector's
with its SRAMs and the top's merged with the sector's GDS and the kit's
cells.

The kit's decks
---------------

.. list-table::
   :header-rows: 1

   * - Deck
     - Level
     - Markers
     - Wall time
   * - Extra rules (the kit's ``run_drc.py`` in deep mode, ``--mp=4``, the
       main rules, density, off-grid and angle rules turned off)
     - sector
     - 0 (292 rules of the maximal set, and the forbidden-layer and pin
       tables)
     - 4,736 s
   * - Extra rules, as above but ``--mp=8``
     - top
     - 0 in the forbidden-layer and pin tables; the maximal set not
       finished (below)
     - more than 18,300 s, stopped
   * - Stricter antenna deck (the kit's antenna rules changed, as the
       sign-off notes give, so that a driver joined only on a higher metal
       does not count)
     - sector
     - 0
     - 350 s
   * - Stricter antenna deck
     - top
     - 0
     - 811 s

The deck sets its own thread count to the machine's cores (15), and the
maximal set runs as one process whatever ``--mp`` says, on little more than
one core. The sector's extra rules ran beside a first run of the top's,
which the machine's shutdown ended after more than 1 h 50 min. The top's
second run started at 21:44:43 UTC, alone on the machine; its forbidden-layer
and pin tables ended within two minutes with no marker, and its maximal set
was still running, at 5.5 GB, 5 h 5 min later, when we stopped it to land
this record within the session. The deck prints its rule counts only at its
end, so how far it had got is not known, and the top's extra rules on
release 2.1 have no result. The sector's took 79 min; the top's need more
than five hours on this machine, so a further attempt should start at the
beginning of a session with nothing else to wait for.

The kit's main deck was not run again on this GDS. On the record run's GDS,
which has the same layout, it gave the sector 2,080 markers: 2,048
``metal1_pin_Offgrid`` inside the kit's SRAMs and 32 density markers of a
block without fill (run record 18). Sign-off's own DRC, with the SRAMs and
the sectors as black boxes, gave 0 at both levels (run record 19).

The gate enables' fan-in (design review C8)
-------------------------------------------

In capture a gated register loads only when its gate's enable is high. The
SRAMs are in no scan chain, so their read data is unknown after shift, and
a gate whose enable depended on it would leave its whole group unknown. The
trace below follows each ``sg13g2_slgcp_1`` gate's ``GATE`` pin backwards
through combinational cells in the final netlist of each level and stops at
registers, SRAM outputs and input ports. At the top it follows a sector's
output pin into the sector's netlist, from that output port.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Enable fan-in
   * - ``abe_sector``
     - 85
     - Registers only, 1 to 65 register outputs a gate. No SRAM output and
       no input port.
   * - ``abe``
     - 23
     - Registers only. 19 gates reach the top's own registers (13 to 27
       outputs a gate). The four ``u_accumulate.g_lane`` gates reach one
       register each through the sector's ``sum_valid`` pin, which the
       sector drives from the register ``u_sum_output.sum_valid`` through
       an output buffer. No SRAM output and no input port.

Every register reached is a scan flip-flop (``sg13g2_sdfrbpq_1`` or
``_2``). So no gate enable depends on SRAM read data, and in capture each
gate opens or holds by values that were shifted in. The registers that load SRAM
read data still capture an unknown, gated or not, as the integration notes
say.

The trace exits 1 where an enable has SRAM read data in its fan-in and 2
where it finds no gate or a net that it can't trace. It was seen to fail:
with the first claim bank's touched-flag gate fed from a read-data bit of
the hit map's SRAM it found that one gate (exit 1); with the sector's
``sum_valid`` port driven from SRAM read data inside the sector's netlist
it found all four lane gates at the top (exit 1); and at the top without
the sector's netlist it stopped at the four ``sum_valid`` pins as untraced
(exit 2). On release 2.1, from the project's root, it ended with exit 0 at
both levels::

    $ python3 cones.py build/abe_sector/results/ihp-sg13g2/abe_sector/capture/6_final.v \
        'build/platform/lib/*typ_1p20V_25C.lib' abe_sector
    \g_pair[0].u_claim_bank.g_touched[0].u_gate.u_gate sg13g2_slgcp_1 registers=9 -
    ...
    register cells reached: sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    clock gates: 85 with SRAM read data in the enable: 0
    $ python3 cones.py build/abe/results/ihp-sg13g2/abe/capture/6_final.v \
        'build/platform/lib/*typ_1p20V_25C.lib' abe \
        build/abe_sector/results/ihp-sg13g2/abe_sector/capture/6_final.v abe_sector
    \u_accumulate.g_lane[0].u_gate.u_gate sg13g2_slgcp_1 registers=1 via u_sector0.sum_valid
    ...
    \u_output_stage.u_gate.u_gate sg13g2_slgcp_1 registers=23 -
    ...
    register cells reached: sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    clock gates: 23 with SRAM read data in the enable: 0

The trace, as it was run (a record, not part of the flow or of ``make
signoff``):

.. code-block:: python

   """Fan-in of each clock gate's GATE pin in a gate-level netlist.

   usage: cones.py NETLIST 'LIBERTY_GLOB' TOP [BLOCK_NETLIST BLOCK_MODULE]

   The trace follows combinational cells backwards and stops at registers,
   SRAM macros and input ports. Where TOP instantiates BLOCK_MODULE, a pin of
   that block that the trace reaches is followed inside BLOCK_NETLIST from the
   block's output port. Each gate's line counts the registers reached and
   lists every SRAM output, input port and untraced net, and the last lines
   name the register cells reached; it exits 1 when an
   enable has SRAM read data in its fan-in, and 2 when it finds no clock gate
   or a net that it can't trace."""
   import re, sys, glob, collections

   def read_libs(pattern):
       outputs, seq = collections.defaultdict(set), set()
       files = glob.glob(pattern)
       if not files: sys.exit('no Liberty file matches ' + pattern)
       for lib in files:
           cell = pin = None
           for line in open(lib):
               m = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
               if m: cell = m.group(1); continue
               m = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
               if m: pin = re.sub(r'\[.*', '', m.group(1)); continue
               if cell and re.match(r'\s*direction\s*:\s*"?output', line): outputs[cell].add(pin)
               if cell and re.match(r'\s*(ff|latch|memory|statetable)\s*[\(\{]', line): seq.add(cell)
       return outputs, seq

   def norm(n):
       n = n.strip()
       return n.split()[0] if n.startswith('\\') else n

   def read_module(path, module):
       text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
       m = re.search(r'\bmodule\s+' + re.escape(module) + r'\b(.*?)endmodule', text, flags=re.S)
       if not m: sys.exit(f'module {module} not in {path}')
       body = m.group(1)
       ports = {'input': set(), 'output': set()}
       for d, _, names in re.findall(r'\b(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);', body):
           ports.setdefault(d, set()).update(n.strip() for n in names.split(',') if n.strip())
       insts = {}
       for typ, name, conns in re.findall(r'^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', body, flags=re.S | re.M):
           if typ in ('module', 'input', 'output', 'inout', 'wire', 'assign'): continue
           pins = {}
           for p, n in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', conns):
               n = n.strip()
               pins[p] = [norm(x) for x in n.strip('{}').split(',') if x.strip()] if n.startswith('{') else ([norm(n)] if n else [])
           insts[name] = (typ, pins)
       return ports, insts

   def drivers(insts, outputs, block_outputs):
       d = {}
       for name, (typ, pins) in insts.items():
           outs = outputs.get(typ) or block_outputs.get(typ, set())
           for p, ns in pins.items():
               if p in outs:
                   for n in ns: d[n] = (name, p)
       return d

   def base(n): return re.sub(r'\[\d+\]$', '', n)

   def trace(start, ports, insts, driver, outputs, seq, found, follow=None):
       seen, stack = set(), list(start)
       while stack:
           n = stack.pop()
           if n in seen: continue
           seen.add(n)
           if n in ports['input'] or base(n) in ports['input']: found['input port ' + base(n)] += 1; continue
           if n.startswith("1'b"): continue
           if n not in driver: found['untraced net ' + n] += 1; continue
           inst, pin = driver[n]; typ, pins = insts[inst]
           if typ.startswith('RM_IHPSG13'): found['SRAM ' + inst + '.' + pin] += 1; continue
           if typ not in outputs:
               if follow: follow(inst, pin, found)
               else: found['untraced block ' + inst + '.' + pin] += 1
               continue
           if typ in seq: found['register'] += 1; REGISTER_TYPES.add(typ); continue
           for q, ns in pins.items():
               if q not in outputs[typ]: stack.extend(ns)

   REGISTER_TYPES = set()
   outputs, seq = read_libs(sys.argv[2])
   ports, insts = read_module(sys.argv[1], sys.argv[3])
   block_outputs, follow = {}, None
   if len(sys.argv) > 5:
       bports, binsts = read_module(sys.argv[4], sys.argv[5])
       block_outputs[sys.argv[5]] = {base(p) for p in bports['output']}
       bdriver = drivers(binsts, outputs, {})
       def follow(inst, pin, found):
           inner = collections.Counter()
           trace([pin], bports, binsts, bdriver, outputs, seq, inner)
           for k, v in inner.items():
               found[('register' if k == 'register' else f'{inst}.{pin}: {k}')] += v
           found[f'via {inst}.{pin}'] += 1
   driver = drivers(insts, outputs, block_outputs)
   count, bad, sram = 0, False, 0
   for name, (typ, pins) in sorted(insts.items()):
       if not typ.startswith('sg13g2_slgcp'): continue
       count += 1
       found = collections.Counter()
       trace(pins['GATE'], ports, insts, driver, outputs, seq, found, follow)
       flags = sorted(k for k in found if k != 'register')
       bad |= any('untraced' in k for k in flags)
       sram += any('SRAM ' in k for k in flags)
       print(name, typ, 'registers=%d' % found['register'], '; '.join(flags) if flags else '-')
   print('register cells reached:', ' '.join(sorted(REGISTER_TYPES)) or 'none')
   print('clock gates:', count, 'with SRAM read data in the enable:', sram)
   sys.exit(2 if count == 0 or bad else 1 if sram else 0)

Not checked
-----------

* The trace reads the netlists' connections and the Liberty files' pin
  directions. It does not read the RTL, and it counts any cell with a
  ``ff``, ``latch``, ``memory`` or ``statetable`` group as a register.
* The kit's main deck and its density rules after fill were not run on this
  GDS.
* The top's extra rules have no result: the maximal set was stopped
  unfinished after 5 h 5 min (above).
