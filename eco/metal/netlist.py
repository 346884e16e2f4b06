"""Flat gate-level netlists of the kit's cells, with each cell's logic function from Liberty"""

import re

# Liberty functions of combinational outputs, and the sequential cells and ties
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == 'output':
                outputs[pin_name] = function.group(1) if function else None
            elif direction and direction.group(1) == 'input':
                inputs.append(pin_name)
        cells[name] = {'sequential': sequential, 'outputs': outputs, 'inputs': inputs}
    return cells


# Liberty expression to Python over integers used as bit vectors
def compile_function(expression, width_mask):
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'(\w+)\s+(?=[\w(~])', r'\1 & ', text)
    text = re.sub(r'\)\s+(?=[\w(~])', r') & ', text)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)))
    code = compile('(%s) & MASK' % text, expression, 'eval')
    def evaluate(values):
        scope = dict(values)
        scope['MASK'] = width_mask
        return eval(code, {}, scope)
    return names, evaluate


# One module's instances: name -> (cell, {pin: net})
def read_verilog(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body)}
        instances[name.lstrip('\\')] = (cell, {pin: net.lstrip('\\') for pin, net in pins.items()})
    return instances


def register_name(instance):
    """The RTL register that a flip-flop instance keeps through synthesis, e.g. u_a.b[3]"""
    return instance.split('$')[0]
