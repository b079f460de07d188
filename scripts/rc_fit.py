#!/usr/bin/env python3
"""Fits wire resistance and capacitance per routing layer to sign-off's extraction.

Usage: scripts/rc_fit.py SIGNOFF_OUT
SIGNOFF_OUT is the output folder of a sign-off run with the layout and parasitics checks, such as
build/signoff/routed. The routed length of each net by layer comes from layout/final.def, its total
wire capacitance and resistance from parasitics/typ_1p20V_25C.spef. Nets shorter than 20 um are left
out. The printed figures are the source of flow/rc.tcl.
"""
import re,sys
import numpy as np
d=sys.argv[1].rstrip('/')+'/'
# routed length by layer per net, and via count
lens={}
innets=False;cur=None;buf=[]
with open(d+'layout/final.def') as f:
    for line in f:
        if not innets:
            if line.startswith('NETS '): innets=True
            continue
        if line.startswith('END NETS'): break
        s=line.strip()
        if s.startswith('- '):
            cur=s.split()[1]; buf=[s]
        elif cur: buf.append(s)
        if cur and s.endswith(';'):
            txt=' '.join(buf)
            tot={}; vias=0
            for seg in re.split(r'\b(?:ROUTED|NEW)\b',txt)[1:]:
                toks=seg.split(); layer=toks[0]
                pts=re.findall(r'\(\s*([\d*-]+)\s+([\d*-]+)(?:\s+[\d-]+)?\s*\)',seg)
                px=py=None;L=0
                for x,y in pts:
                    x=px if x=='*' else int(x); y=py if y=='*' else int(y)
                    if px is not None: L+=abs(x-px)+abs(y-py)
                    px,py=x,y
                tot[layer]=tot.get(layer,0)+L/1000.0
                vias+=len(re.findall(r'\)\s+(via\w*|Via\w*|\w+_via\w*)',seg))
            if tot: lens[cur]=(tot,vias)
            cur=None
print('nets with routes',len(lens),file=sys.stderr)
# SPEF typ
caps={};res={}
names={}
sp=d+'parasitics/typ_1p20V_25C.spef'
state=None;cur=None
with open(sp) as f:
    for line in f:
        if state is None:
            if line.startswith('*NAME_MAP'): state='map'; continue
        if state=='map':
            if line.startswith('*'):
                m=line.split()
                if len(m)==2 and m[0][1:].isdigit(): names[m[0]]=m[1].replace('\\','')
                continue
            if line.strip()=='' : continue
            state='body'
        if line.startswith('*D_NET'):
            p=line.split(); cur=names.get(p[1],p[1]); caps[cur]=float(p[2]); res[cur]=0.0; sec=None
        elif line.startswith('*RES'): sec='r'
        elif line.startswith('*CAP'): sec='c'
        elif line.startswith('*END'): cur=None; sec=None
        elif cur and sec=='r':
            p=line.split()
            if len(p)==4: res[cur]+=float(p[3])
layers=['Metal2','Metal3','Metal4','Metal5']
X=[];Y=[];R=[];XR=[]
for n,(t,v) in lens.items():
    nn=n.replace('\\','')
    if nn not in caps: continue
    row=[t.get(l,0) for l in layers]
    if sum(row)<20: continue
    X.append(row);Y.append(caps[nn]);R.append(res[nn]);XR.append(row+[v])
X=np.array(X);Y=np.array(Y)*1000  # fF
print('fit nets',len(X))
c,_,_,_=np.linalg.lstsq(X,Y,rcond=None)
print('cap fF/um per layer',dict(zip(layers,np.round(c,4))))
# tree total resistance isn't path R but sum; fit anyway
XR=np.array(XR);R=np.array(R)
r,_,_,_=np.linalg.lstsq(XR,R,rcond=None)
print('res ohm/um per layer + per via',dict(zip(layers+['via'],np.round(r,4))))
tot=X.sum(1); print('overall fF/um', (Y.sum()/tot.sum()))
