import glob
import gzip
import os
import re

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.MULTILINE)
COMMENT = re.compile(r'/\*.*?\*/', re.DOTALL)
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')


def default_libraries(platform_dir, corner='SS'):
    # the flavours and groups that the flow reads
    names = []
    for vt in ('RVT', 'LVT', 'SLVT'):
        for group in ('SEQ', 'AO', 'INVBUF', 'OA', 'SIMPLE'):
            pattern = os.path.join(platform_dir, 'lib', 'NLDM', f'asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*')
            names.extend(sorted(glob.glob(pattern)))
    return names


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def children(body):
    """Split a group body into its own attribute text and its child groups."""
    own = []
    groups = []
    depth = 0
    last = 0
    header_start = 0
    for match in re.finditer(r'[{}]', body):
        if match.group() == '{':
            if depth == 0:
                segment = body[last:match.start()]
                cut = max(segment.rfind(';'), segment.rfind('}'))
                own.append(segment[:cut + 1])
                header_start = last + cut + 1
                body_start = match.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                groups.append((body[header_start:body_start - 1].strip(), body[body_start:match.start()]))
                last = match.end()
    own.append(body[last:])
    return ''.join(own), groups


def attributes(text):
    found = {}
    for name, value in ATTRIBUTE.findall(text):
        found[name] = value.strip().strip('"').strip()
    return found


def header(text):
    match = re.match(r'(\w+)\s*\((.*)\)\s*$', text, re.DOTALL)
    if not match:
        return text, []
    arguments = [a.strip().strip('"').strip() for a in match.group(2).split(',')] if match.group(2).strip() else []
    return match.group(1), arguments


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = {}
        self.sequential = []
        self.statetable = None
        _, groups = children(body)
        for head, inner in groups:
            kind, arguments = header(head)
            if kind == 'pin':
                pin_own, _ = children(inner)
                for name in arguments:
                    self.pins[name] = attributes(pin_own)
            elif kind in ('ff', 'latch'):
                group_own, _ = children(inner)
                self.sequential.append((kind, arguments, attributes(group_own)))
            elif kind == 'statetable':
                table = re.search(r'table\s*:\s*"([^"]*)"', inner.replace('\\\n', ' ')).group(1)
                rows = [row.split(':') for row in table.split(',') if row.strip()]
                self.statetable = (arguments[0].split(), arguments[1].split(),
                                   [[field.split() for field in row] for row in rows])

    def direction(self, pin):
        return self.pins[pin].get('direction')

    def inputs(self):
        return [p for p in self.pins if self.direction(p) == 'input']

    def outputs(self):
        return [p for p in self.pins if self.direction(p) == 'output']

    def output_function(self, pin):
        attrs = self.pins[pin]
        return attrs.get('function') or attrs.get('state_function')


def read_cells(paths, wanted):
    """The named cells from the Liberty files, parsed only as far as function goes."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL.finditer(text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            block = COMMENT.sub('', text[match.end():end]).replace('\\\n', ' ')
            _, groups = children('{' + block)
            body = groups[0][1] if groups else block
            cells[name] = Cell(name, body)
    return cells


# boolean functions

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f'cannot parse function "{text}"')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ('+', '|'):
            self.take()
            node = ('or', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
            elif token is None or token in ('+', '|', '^', ')', "'"):
                return node
            node = ('and', node, self.parse_unary())

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            return ('not', self.parse_unary())
        token = self.take()
        if token == '(':
            node = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parenthesis')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise ValueError(f'unexpected token {token}')
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'var':
            return node[1]
        if kind == 'const':
            return f"1'b{node[1]}"
        if kind == 'not':
            return f'~{self.verilog(node[1])}'
        operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
        return f'({self.verilog(node[1])} {operator} {self.verilog(node[2])})'

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'var':
            return values[node[1]]
        if kind == 'const':
            return node[1]
        if kind == 'not':
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == 'var':
            return {node[1]}
        if node[0] == 'const':
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))
