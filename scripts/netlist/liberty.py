import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[A-Za-z0-9_.\-+!\']+|[{}();:,]|\S', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def _tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("/*", "//", "\\")):
            continue
        yield token


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[name] = _unquote(value)
            position += 3
            continue
        if following != "(":
            raise ValueError(f"{path}: unexpected token {token!r}")
        end = tokens.index(")", position)
        args = [_unquote(item) for item in tokens[position + 2:end] if item != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes.setdefault(name, args)
    libraries = root.children("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    return libraries[0]


# BOOLEAN FUNCTIONS
# An expression is a nested tuple: ("var", name), ("const", 0 or 1), ("not", e),
# ("and", e, e), ("or", e, e) or ("xor", e, e).

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\s+", text)
    cleaned = [" " if token.isspace() else token for token in tokens]

    # Juxtaposition means AND, so a space between two operands becomes '*'.
    items = []
    for index, token in enumerate(cleaned):
        if token != " ":
            items.append(token)
            continue
        before = next((item for item in reversed(cleaned[:index]) if item != " "), None)
        after = next((item for item in cleaned[index + 1:] if item != " "), None)
        operand_end = before is not None and (before not in "!(*&+|^")
        operand_start = after is not None and (after not in "')*&+|^")
        if operand_end and operand_start:
            items.append("*")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"bad function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position != len(items):
        raise ValueError(f"trailing text in function {text!r}")
    return node


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        found.append(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def simplify(node, name=None, value=None):
    kind = node[0]
    if kind == "var":
        return ("const", value) if node[1] == name else node
    if kind == "const":
        return node
    if kind == "not":
        child = simplify(node[1], name, value)
        return ("const", 1 - child[1]) if child[0] == "const" else ("not", child)
    left = simplify(node[1], name, value)
    right = simplify(node[2], name, value)
    constants = [side for side in (left, right) if side[0] == "const"]
    other = right if left[0] == "const" else left
    if len(constants) == 2:
        return ("const", evaluate((kind, left, right), {}))
    if constants:
        constant = constants[0][1]
        if kind == "and":
            return other if constant else ("const", 0)
        if kind == "or":
            return ("const", 1) if constant else other
        return ("not", other) if constant else other
    return (kind, left, right)


def to_verilog(node):
    """Verilog for a function, exact in four-state logic.

    Bitwise operators are exact for an expression that reads every input once. A
    repeated input (a mux select) is split off with ?:, whose merge of the two
    cofactors gives X only where they differ."""
    names = variables(node)
    repeated = [name for name in dict.fromkeys(names) if names.count(name) > 1]
    if repeated:
        name = repeated[0]
        high = to_verilog(simplify(node, name, 1))
        low = to_verilog(simplify(node, name, 0))
        return f"({name} ? {high} : {low})"
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


# CELL ROLES
def cells(library):
    """Every cell with its pins by direction and, where it has one, its function."""
    result = {}
    for cell in library.children("cell"):
        name = cell.args[0]
        pins = {}
        for pin in cell.children("pin") + cell.children("bus"):
            for pin_name in pin.args:
                pins[pin_name] = pin
        inputs = [name_ for name_, pin in pins.items() if pin.get("direction") == "input"]
        outputs = [name_ for name_, pin in pins.items() if pin.get("direction") == "output"]
        inouts = [name_ for name_, pin in pins.items() if pin.get("direction") == "inout"]
        result[name] = {
            "group": cell,
            "pins": pins,
            "inputs": inputs,
            "outputs": outputs,
            "inouts": inouts,
        }
    return result


def single_input_role(cell):
    """'buffer' or 'inverter' for a one-input, one-output logic cell, else None."""
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    pin = cell["pins"][cell["outputs"][0]]
    if "function" not in pin.attributes or "three_state" in pin.attributes:
        return None
    node = parse_function(pin.get("function"))
    source = cell["inputs"][0]
    if node == ("var", source):
        return "buffer"
    if node == ("not", ("var", source)):
        return "inverter"
    return None
