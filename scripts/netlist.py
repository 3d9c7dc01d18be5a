"""Reading of flat gate-level Verilog, as synthesis and the layout tools write it."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){},.;:\[\]=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.alias = {}

    def root(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net


def tokens(text):
    text = re.sub(r"//.*", "", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


def bits(module, words):
    """Net bits of one connection, most significant first."""
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            result.append(f"{word}[{words[index + 2]}]")
            index += 4
            continue
        if index + 5 < len(words) and words[index + 1] == "[" and words[index + 3] == ":":
            high, low = int(words[index + 2]), int(words[index + 4])
            step = -1 if high >= low else 1
            result.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
            index += 6
            continue
        if word in module.widths and module.widths[word] > 1:
            result.extend(f"{word}[{bit}]" for bit in range(module.widths[word] - 1, -1, -1))
        else:
            result.append(word)
        index += 1
    return result


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            statements = stream.read().split(";")
        module = None
        for statement in statements:
            words = list(tokens(statement))
            if not words:
                continue
            if words[0] == "module":
                module = Module(words[1])
                modules[module.name] = module
                continue
            if words[0] == "endmodule":
                module = None
                if len(words) > 1 and words[1] == "module":
                    module = Module(words[2])
                    modules[module.name] = module
                continue
            if module is None:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                width = 1
                names = words[1:]
                if names and names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.widths[name] = width
                        if words[0] != "wire":
                            module.directions[name] = words[0]
                continue
            if words[0] == "assign":
                left, right = words[1:words.index("=")], words[words.index("=") + 1:]
                for target, source in zip(bits(module, left), bits(module, right)):
                    module.alias[module.root(target)] = module.root(source)
                continue
            if len(words) >= 3 and words[2] == "(":
                pins = {}
                index = 3
                while index < len(words):
                    if words[index] == "." and index + 2 < len(words):
                        pin = words[index + 1]
                        depth = 0
                        end = index + 2
                        while end < len(words):
                            if words[end] == "(":
                                depth += 1
                            elif words[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = words[index + 3:end]
                        index = end + 1
                    else:
                        index += 1
                module.instances.append((words[0], words[1], pins))
    return modules
