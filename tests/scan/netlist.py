import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {'input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri'}


def plain(token):
    return token[1:] if token.startswith('\\') else token


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """A flat structural netlist as the place-and-route database writes it."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.instances = []
        self.assigns = []
        self.parse()

    def parse(self):
        tokens = [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(self.text)]
        index = 0
        count = len(tokens)
        while index < count:
            word = tokens[index][0]
            if word == 'module':
                while tokens[index][0] != ';':
                    index += 1
                index += 1
                continue
            if word in KEYWORDS or word == 'endmodule':
                while index < count and tokens[index][0] != ';' and word != 'endmodule':
                    index += 1
                index += 1
                continue
            if word == 'assign':
                end = index
                while tokens[end][0] != ';':
                    end += 1
                statement = [t[0] for t in tokens[index + 1:end]]
                split = statement.index('=')
                self.assigns.append((self.net(statement[:split]), self.net(statement[split + 1:])))
                index = end + 1
                continue
            master = word
            name = plain(tokens[index + 1][0])
            start = tokens[index][1]
            index += 2
            if tokens[index][0] != '(':
                raise ValueError(f'unexpected {tokens[index][0]} after instance {name}')
            pins = {}
            depth = 0
            pin = None
            expression = []
            while True:
                token = tokens[index][0]
                if token == '(':
                    depth += 1
                    if depth == 2:
                        expression = []
                elif token == ')':
                    depth -= 1
                    if depth == 1:
                        pins[pin] = self.net(expression)
                    if depth == 0:
                        break
                elif depth == 1 and token == '.':
                    pin = plain(tokens[index + 1][0])
                    index += 1
                elif depth >= 2:
                    expression.append(token)
                index += 1
            index += 1
            end = tokens[index][2]
            self.instances.append(Instance(master, name, pins, start, end))
            index += 1

    @staticmethod
    def net(tokens):
        if not tokens:
            return None
        return ''.join(plain(t) for t in tokens)

    def masters(self):
        return {instance.master for instance in self.instances}

    def instances_of(self, master, connected=False):
        for instance in self.instances:
            if instance.master == master and (not connected or any(instance.pins.values())):
                yield instance
