# Run flow-5: nets whose guides (write_guides format) run over 2.5 times the half perimeter of their pins plus 300 um and over 800 um,
# the test of flow/detours.tcl, and where their farthest guide lies: detours.py GUIDES BBOXES
import sys
bbox={}
for l in open(sys.argv[2]):
    s=l.split(); bbox[s[0]]=[int(v) for v in s[1:]]
length={}; far={}
name=None
for line in open(sys.argv[1]):
    s=line.split()
    if len(s)==1 and s[0] not in '()': name=s[0]; length[name]=0; continue
    if len(s)!=5: continue
    x0,y0,x1,y1=[int(v) for v in s[:4]]
    length[name]+=max(x1-x0,y1-y0)
hits=[]
for n,L in length.items():
    if n not in bbox: continue
    a,b,c,d=bbox[n]; hp=(c-a)+(d-b)
    if L>800000 and L>2.5*hp+300000: hits.append((L/1000,hp/1000,n))
hits.sort(reverse=True)
print(len(hits),'nets with guides over 2.5 x HPWL + 300 um and over 800 um')
for h in hits[:15]: print('%7.0f %6.0f %s'%h)
macros=[(50.14,1122.96,733.24,1539.5),(50.14,1600,733.24,2016.54),(50.14,2082.06,733.24,2498.6),(50.14,2559.1,733.24,2975.64),
(1307.78,1122.96,1990.88,1539.5),(1307.78,1600,1990.88,2016.54),(1307.78,2082.06,1990.88,2498.6),(1307.78,2559.1,1990.88,2975.64)]
def where(x,y):
    if x<50.14: return 'west edge strip'
    if x>1990.88: return 'east edge strip'
    if y>1122.96 and (x<733.24 or x>1307.78): return 'gap between banks'
    if 733.24<x<1307.78 and y>1122.96: return 'central channel'
    return 'logic band south'
import collections
sel=set(h[2] for h in hits)
apex={}
name=None
for line in open(sys.argv[1]):
    s=line.split()
    if len(s)==1 and s[0] not in '()': name=s[0]; continue
    if len(s)!=5 or name not in sel: continue
    x0,y0,x1,y1=[int(v) for v in s[:4]]
    a,b,c,d=bbox[name]; cx=(x0+x1)/2; cy=(y0+y1)/2
    out=max(0,a-cx,cx-c)+max(0,b-cy,cy-d)
    if out>apex.get(name,(-1,))[0]: apex[name]=(out,cx/1000,cy/1000)
pinreg=collections.Counter(); apreg=collections.Counter()
for n,(o,x,y) in apex.items():
    apreg[where(x,y)]+=1
    a,b,c,d=bbox[n]; pinreg[where((a+c)/2000,(b+d)/2000)]+=1
print('far point of the detour:',dict(apreg)); print('middle of the pins:',dict(pinreg))
